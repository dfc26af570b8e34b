#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

EXTRACT_ENV = "TDI_BUS_PLAN_FACTS"

# PLAN
# x in um from the west edge of the die, from the macro columns of the frozen floorplan.
CORE = (2.16, 296.19)
WAYS = 40.835                   # west face of the way columns
TABLES = 82.267                 # west face of the context table
SLOTS = 115.339                 # west face of the first slot pair
GAP = (156.771, 180.617)        # rows between the two slot pairs
EAST = 222.049                  # east face of the last slot pair
WEST_EDGE = 10.0                # 10 um from the west pins
EAST_EDGE = 288.35              # 10 um from the east pins
SECTION_TOLERANCE_UM = 0.5

# A register counts as placed in its region when its centre is at most this far outside, about one and a
# half flop widths, because legalization beside a halo can push a flop over the edge. The inner edges of the
# pin strips are judged exactly, since the port budgets rest on them.
TOLERANCE_UM = 2.0

WEST_HALF = (CORE[0], GAP[0])   # west zone to the west slot pair, the status queue's region
EAST_ZONE = (EAST, CORE[1])
SLOT_FIELD = (SLOTS, EAST)

PAYLOAD_GATES = ["ingress.gate.gate"] + [f"station_{rank}.gate.gate" for rank in range(2, 9)] + ["egress.gate.gate"]
PAYLOAD_REGIONS = [
    (CORE[0], WEST_EDGE),
    (CORE[0], TABLES),
    (WAYS, SLOTS),
    (TABLES, GAP[0]),
    SLOT_FIELD,
    (GAP[0], EAST),
    EAST_ZONE,
    EAST_ZONE,
    (EAST_EDGE, CORE[1]),
]
PAYLOAD_WIDTH = 656
OUTPUT_WIDTH = 663

WEST_PAIR_SLOTS = r"([0-3]|[89]|1[01])"
EAST_PAIR_SLOTS = r"([4-7]|1[2-5])"

# Synthesis names a flop after one of the nets it drives, so some registers carry the name of the port they feed
# (the queue's grant is drain.grant, the drain record is completion[6:0] and [33:32]).
STATIONS = [
    # bus, station, registers, width, region
    ("page", "north copy", ("gate", "range.north_gate.gate"), 41, SLOT_FIELD),
    ("page", "south copy", ("gate", "range.south_gate.gate"), 41, SLOT_FIELD),
    ("slot results", "west pair", ("names", rf"range\.gen_slot\[{WEST_PAIR_SLOTS}\]\.(hit|denied)"), 16,
     (SLOTS, GAP[1])),
    ("slot results", "east pair", ("names", rf"range\.gen_slot\[{EAST_PAIR_SLOTS}\]\.(hit|denied)"), 16,
     (GAP[0], EAST)),
    ("slot results", "merge", ("names", r"(decision\.)?(range_fail_6|translate_ok_6|enable_5|translate_5|"
                                        r"bound_match_5|stream_ok_5)"), 6, SLOT_FIELD),
    ("blocked flags", "drain registers", ("names", r"drain\.(blocked\[\d+\]|state\[\d+\]\[\d\])"), 384, EAST_ZONE),
    ("status", "egress record", ("names", r"a_valid|a_response|a_data\[\d+\]"), 66, EAST_ZONE),
    ("status", "drain record", ("names", r"(drain\.)?(rec_valid|rec_retire|rec_interface\[\d\]|rec_state\[\d\])|"
                                         r"completion\[([0-6]|3[23])\]"), 11, EAST_ZONE),
    ("status", "queue", ("names", r"status_queue\..*|status_data\[\d+\]|status_valid"), 2175, WEST_HALF),
    ("status", "grant", ("names", r"(drain\.|status_queue\.)?grant"), 1, WEST_HALF),
    ("credit", "pin register", ("names", r"credit\.(credit_captured\[\d\]|own_captured)"), 9, (EAST_EDGE, CORE[1])),
    ("credit", "sum", ("names", r"credit\.(station_credit\[\d\]|carry\[\d\])"), 18, (SLOTS, GAP[1])),
    ("credit", "output", ("names", r"credit_out\[\d\]"), 8, (CORE[0], WEST_EDGE)),
]

LONG_WIRE_UM = 5.0              # shorter east-west pieces are pin access


# EXTRACTION (runs inside openroad -python)

def read_block(odb, path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB", "INV"))


def is_flop(inst):
    return inst.getMaster().isSequential() and inst.findITerm("D") is not None


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def base_name(inst):
    return inst.getName().replace("\\", "").split("$")[0]


def gated(block, gate_name):
    """Flops clocked through the clock gate, across any clock buffers."""
    gate = block.findInst(gate_name)
    if gate is None:
        return None
    flops = []
    nets = [gate.findITerm("GCLK").getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "CLK" and is_flop(inst):
                flops.append(inst)
            elif is_buffer(inst.getMaster()):
                nets += outputs(inst)
    return flops


def flops_reached(net, targets, depth_limit):
    """Flops of targets whose D pin the net reaches through at most depth_limit logic cells."""
    found = set()
    best = {}
    pending = [(net, 0)]
    while pending:
        net, depth = pending.pop()
        if net is None or best.get(net.getId(), depth_limit + 1) <= depth:
            continue
        best[net.getId()] = depth
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getId() in targets:
                if iterm.getMTerm().getName() == "D":
                    found.add(inst.getId())
                continue
            master = inst.getMaster()
            if master.isBlock() or master.isSequential():
                continue
            next_depth = depth if is_buffer(master) else depth + 1
            if next_depth <= depth_limit:
                pending += [(output, next_depth) for output in outputs(inst)]
    return found


def driving_flop(net):
    while net is not None:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0]
        if is_flop(inst):
            return inst
        if not is_buffer(inst.getMaster()):
            return None
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


def find_stations(block):
    """Registers of every payload rank and every other station, None where a clock gate is missing."""
    ranks = [gated(block, name) for name in PAYLOAD_GATES]
    flops_by_name = [(base_name(inst), inst) for inst in block.getInsts() if is_flop(inst)]
    stations = {}
    for bus, station, (kind, key), _, _ in STATIONS:
        if kind == "gate":
            stations[f"{bus}, {station}"] = gated(block, key)
        else:
            pattern = re.compile(key)
            stations[f"{bus}, {station}"] = [inst for name, inst in flops_by_name if pattern.fullmatch(name)]
    return ranks, stations


def trace_payload(block, ranks):
    """Chains of registers from req_in_data[i] through every rank to req_out_data[i]."""
    rank_ids = [{inst.getId(): inst for inst in flops} for flops in ranks]
    if not all(rank_ids):
        return []

    # The read words inserted into data[63:0] at ranks 2, 3, 5 and 7 put a few logic cells between two ranks.
    successors = {}

    def next_rank(ident, rank):
        if ident not in successors:
            inst_outputs = outputs(rank_ids[rank][ident])
            successors[ident] = flops_reached(inst_outputs[0] if inst_outputs else None, rank_ids[rank + 1], 4)
        return successors[ident]

    chains = []
    for bit in range(PAYLOAD_WIDTH):
        pin_in = block.findBTerm(f"req_in_data[{bit}]")
        pin_out = block.findBTerm(f"req_out_data[{bit}]")
        if pin_in is None or pin_out is None:
            continue
        reach = [flops_reached(pin_in.getNet(), rank_ids[0], 0)]
        for rank in range(len(ranks) - 1):
            reach.append(set().union(*[next_rank(ident, rank) for ident in reach[-1]]))
        last = driving_flop(pin_out.getNet())
        chain = [reach[-1] & ({last.getId()} if last else set())]
        for rank in range(len(ranks) - 2, -1, -1):
            chain.insert(0, {ident for ident in reach[rank] if next_rank(ident, rank) & chain[0]})
        if all(len(members) == 1 for members in chain):
            chains.append([rank_ids[rank][next(iter(members))] for rank, members in enumerate(chain)])
    return chains


def extract(place_db, routed_db, out_path):
    import odb

    block = read_block(odb, place_db)
    dbu = block.getDbUnitsPerMicron()

    def centre_x(inst):
        box = inst.getBBox()
        return round((box.xMin() + box.xMax()) / 2 / dbu, 3)

    def summary(flops, width):
        histogram = {}
        for inst in flops:
            x = round(centre_x(inst), 1)
            histogram[x] = histogram.get(x, 0) + 1
        ordered = sorted(flops, key=centre_x)
        entry = {"registers": sorted([x, count] for x, count in histogram.items()), "width": width}
        if ordered:
            entry["west"] = [base_name(ordered[0]), centre_x(ordered[0])]
            entry["east"] = [base_name(ordered[-1]), centre_x(ordered[-1])]
        return entry

    facts = {"database": str(place_db)}
    core = block.getCoreArea()
    facts["core"] = [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]
    facts["macros"] = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            facts["macros"].append({"name": inst.getName(), "master": inst.getMaster().getName(),
                                    "box": [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]})

    # Payload ranks, with the width of ranks 1 to 8 counted in traced bits
    ranks, stations = find_stations(block)
    missing = [name for name, flops in zip(PAYLOAD_GATES, ranks) if flops is None]
    ranks = [flops or [] for flops in ranks]
    chains = trace_payload(block, ranks)
    facts["payload"] = {"missing_gates": missing, "ranks": [],
                        "chains": [[centre_x(inst) for inst in chain] for chain in chains]}
    last_rank = {inst.getId() for inst in ranks[-1]}
    output_flops = set()
    for bterm in block.getBTerms():
        if bterm.getName().startswith("req_out_data["):
            inst = driving_flop(bterm.getNet())
            if inst is not None and inst.getId() in last_rank:
                output_flops.add(inst.getId())
    for rank, flops in enumerate(ranks):
        if rank == len(ranks) - 1:
            width = len(output_flops)
        else:
            width = len({chain[rank].getId() for chain in chains})
        facts["payload"]["ranks"].append(summary(flops, width))

    # Other stations
    facts["stations"] = {}
    for name, flops in stations.items():
        facts["stations"][name] = summary(flops or [], len(flops or []))
        if flops is None:
            facts["stations"][name]["missing_gate"] = True

    if routed_db:
        routed = read_block(odb, routed_db)
        routed_ranks, routed_stations = find_stations(routed)
        registers = [inst for flops in routed_ranks + list(routed_stations.values()) for inst in flops or []]
        facts["routed"] = layer_use(odb, routed, registers)

    Path(out_path).write_text(json.dumps(facts, indent=1, sort_keys=True) + "\n")


def layer_use(odb, block, registers):
    """East-west wiring by layer of the station nets that cross the bands, over the macros and in the channel."""
    dbu = block.getDbUnitsPerMicron()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    west = min(box[0] for box in macros)
    east = max(box[2] for box in macros)
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2
    channel_low = max(box[3] for box in macros if box[3] < middle)
    channel_high = min(box[1] for box in macros if box[1] > middle)

    # Station outputs with the repeater trees behind them
    nets = []
    pending = [net for inst in registers for net in outputs(inst)]
    while pending:
        net = pending.pop()
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst().getMaster()):
                pending += outputs(iterm.getInst())

    def horizontal_segments(net):
        """East-west pieces (layer, x_low, x_high, y) of the net's detailed routes, or else of its guides."""
        segments = []
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    box = shape.shape
                    if shape.layer is None or shape.layer.getRoutingLevel() == 0:
                        continue
                    if box.xMax() - box.xMin() > box.yMax() - box.yMin():
                        segments.append((shape.layer.getName(), box.xMin(), box.xMax(), (box.yMin() + box.yMax()) / 2))
            return "wires", segments
        for guide in net.getGuides():
            box = guide.getBox()
            if box.dx() > box.dy():
                segments.append((guide.getLayer().getName(), box.xMin(), box.xMax(), (box.yMin() + box.yMax()) / 2))
        return "guides", segments

    use = {"over_macros": {}, "channel": {}, "nets": 0, "source": None}
    sources = set()
    for net in nets:
        source, segments = horizontal_segments(net)
        if segments:
            sources.add(source)
        over = {}
        inside = {}
        for layer, low, high, y in segments:
            if high - low < LONG_WIRE_UM * dbu:
                continue
            for box in macros:
                if box[1] <= y <= box[3]:
                    covered = min(high, box[2]) - max(low, box[0])
                    if covered > 0:
                        over[layer] = over.get(layer, 0) + covered / dbu
            if channel_low < y < channel_high:
                covered = min(high, east) - max(low, west)
                if covered > 0:
                    inside[layer] = inside.get(layer, 0) + covered / dbu
        if over:
            use["nets"] += 1
            for layer, length in over.items():
                use["over_macros"][layer] = use["over_macros"].get(layer, 0) + length
            for layer, length in inside.items():
                use["channel"][layer] = use["channel"].get(layer, 0) + length
    use["source"] = "+".join(sorted(sources)) or None
    return use


# CHECKS

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def span(region):
    return f"{region[0]:.1f} to {region[1]:.1f} um"


def judge_station(checks, name, entry, width, region):
    if entry is None:
        checks.judge(f"{name} width", False, "missing from the facts")
        checks.judge(f"{name} within {span(region)}", False, "missing from the facts")
        return
    checks.judge(f"{name} width", entry.get("width") == width, f"{entry.get('width')} against {width}")
    registers = entry.get("registers") or []
    total = sum(count for _, count in registers)
    low = region[0] - (0.0 if region[0] == EAST_EDGE else TOLERANCE_UM)
    high = region[1] + (0.0 if region[1] == WEST_EDGE else TOLERANCE_UM)
    outside = sum(count for x, count in registers if x < low or x > high)
    detail = f"{total} register{'s' if total != 1 else ''}"
    if outside:
        west, east = entry.get("west", ["?", 0]), entry.get("east", ["?", 0])
        detail = f"{outside} of {total} outside, spread from {west[1]:.1f} ({west[0]}) to {east[1]:.1f} ({east[0]})"
    checks.judge(f"{name} within {span(region)}", total > 0 and outside == 0, detail)


def judge(facts):
    checks = Checks()

    # Floorplan sections
    macros = facts.get("macros") or []
    if not macros:
        checks.judge("floorplan sections as planned", False, "no macros in the facts")
    else:
        ways = [m["box"] for m in macros if m["master"].startswith("fakeram_256x64")]
        slots = [m["box"] for m in macros if "gen_slot" in m["name"]]
        tables = [m["box"] for m in macros if m["master"].startswith("fakeram7") and "gen_slot" not in m["name"]]
        measured = {}
        if ways and slots and tables:
            columns = sorted({(round(box[0], 3), round(box[2], 3)) for box in slots})
            gaps = [(left[1], right[0]) for left, right in zip(columns, columns[1:])]
            widest = max(gaps, key=lambda gap: gap[1] - gap[0]) if gaps else (None, None)
            measured = {
                "ways": min(box[0] for box in ways),
                "tables": min(box[0] for box in tables),
                "slots": min(box[0] for box in slots),
                "gap west": widest[0],
                "gap east": widest[1],
                "east": max(m["box"][2] for m in macros),
            }
        planned = {"ways": WAYS, "tables": TABLES, "slots": SLOTS, "gap west": GAP[0], "gap east": GAP[1],
                   "east": EAST}
        moved = [f"{key} at {measured.get(key)} against {value}" for key, value in planned.items()
                 if measured.get(key) is None or abs(measured[key] - value) > SECTION_TOLERANCE_UM]
        checks.judge("floorplan sections as planned", not moved, "; ".join(moved) or f"{len(macros)} macros")

    # Payload ranks
    payload = facts.get("payload") or {}
    ranks = payload.get("ranks") or []
    missing = payload.get("missing_gates") or []
    if missing:
        checks.judge("payload clock gates", False, f"not found: {', '.join(missing)}")
    for rank, region in enumerate(PAYLOAD_REGIONS, start=1):
        width = OUTPUT_WIDTH if rank == len(PAYLOAD_REGIONS) else PAYLOAD_WIDTH
        entry = ranks[rank - 1] if rank <= len(ranks) else None
        judge_station(checks, f"payload rank {rank}", entry, width, region)

    chains = payload.get("chains") or []
    reversed_hops = [(bit, rank) for bit, xs in enumerate(chains) for rank in range(len(xs) - 1)
                     if xs[rank + 1] < xs[rank] - TOLERANCE_UM]
    detail = f"{len(chains)} bits traced"
    if reversed_hops:
        per_rank = {}
        for _, rank in reversed_hops:
            per_rank[rank + 2] = per_rank.get(rank + 2, 0) + 1
        detail = (f"{len(reversed_hops)} hop{'s' if len(reversed_hops) != 1 else ''} west, into rank "
                  + ", ".join(f"{rank} ({count})" for rank, count in sorted(per_rank.items())))
    checks.judge("payload ranks follow west to east", bool(chains) and not reversed_hops, detail)

    # Other buses
    stations = facts.get("stations") or {}
    for bus, station, _, width, region in STATIONS:
        name = f"{bus}, {station}"
        judge_station(checks, name, stations.get(name), width, region)

    # Layer use, reported only
    routed = facts.get("routed")
    if routed is not None:
        over = routed.get("over_macros") or {}
        channel = routed.get("channel") or {}
        if not routed.get("source") or not over:
            checks.judge("routed database has routing over the bands", False, "no wires or guides found")
        else:
            for place, lengths in (("over the macros", over), ("in the channel", channel)):
                total = sum(lengths.values())
                shares = ", ".join(f"{layer} {100 * length / total:.1f}%" for layer, length in sorted(lengths.items()))
                print(f"INFO  east-west {place}, {total:.0f} um of the {routed['nets']} bus nets that cross "
                      f"the bands ({routed['source']}): {shares}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to its bus plan.")
    parser.add_argument("--facts", type=Path, help="judge this facts file instead of a database")
    parser.add_argument("--db", type=Path, help="placed database, build/flow/5_place.odb by default")
    parser.add_argument("--routed", type=Path, help="routed database for the layer use of the bus nets")
    parser.add_argument("--out", type=Path,
                        help="facts file to write, build/flow/reports/bus_plan_facts.json by default")
    args = parser.parse_args()

    root = Path(__file__).absolute().parent.parent
    flow = root / "build" / "flow"
    if args.facts is None:
        place_db = args.db or flow / "5_place.odb"
        missing = [str(path) for path in (place_db, args.routed) if path is not None and not path.exists()]
        if missing:
            print(f"FAIL  databases missing: {', '.join(missing)}")
            print("0 passed, 1 failed")
            return 1
        facts_path = (args.out or flow / "reports" / "bus_plan_facts.json").absolute()
        facts_path.parent.mkdir(parents=True, exist_ok=True)
        facts_path.unlink(missing_ok=True)
        paths = os.pathsep.join([str(place_db.absolute()), str(args.routed.absolute()) if args.routed else "",
                                 str(facts_path)])
        try:
            with tempfile.TemporaryDirectory() as scratch:
                result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                                         str(Path(__file__).absolute())],
                                        env=dict(os.environ, **{EXTRACT_ENV: paths}),
                                        cwd=scratch, capture_output=True, text=True)
            output = result.stdout[-3000:] + result.stderr[-3000:]
        except OSError as error:
            result, output = None, str(error)
        if result is None or result.returncode != 0 or not facts_path.exists():
            print(output)
            print("FAIL  openroad could not read the databases")
            print("0 passed, 1 failed")
            return 1
        args.facts = facts_path

    try:
        facts = json.loads(args.facts.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read {args.facts}: {error}")
        print("0 passed, 1 failed")
        return 1
    return 0 if judge(facts) else 1


if __name__ == "__main__" or os.environ.get(EXTRACT_ENV):
    if os.environ.get(EXTRACT_ENV):
        extract(*os.environ[EXTRACT_ENV].split(os.pathsep))
    else:
        sys.exit(main())
