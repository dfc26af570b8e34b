#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HAND_MODELS = ROOT / "tests/gates/kit_cells.sv"
SRAM_MODELS = sorted((ROOT / "models").glob("*.sv"))

LIBERTY_GROUPS = [
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "SEQ_{vt}_SS_nldm_220123.lib",
]
FLAVORS = ["LVT", "SLVT", "RVT"]

# Tap, fill and decap cells have no Liberty view and no signal pins.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
CELL_MACRO = re.compile(r"^`[A-Z_]+\(([A-Za-z_][A-Za-z0-9_]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


class ModelError(Exception):
    pass


def module_names(path):
    names = set()
    with open(path) as text:
        for line in text:
            match = MODULE.match(line) or CELL_MACRO.match(line)
            if match and not line.rstrip().endswith("\\"):
                names.add(match.group(1))
    return names


def netlist_cells(paths):
    defined = set()
    used = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                match = MODULE.match(line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return used - defined


def liberty_files():
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = [lib_dir / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in FLAVORS for group in LIBERTY_GROUPS]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise ModelError("Liberty file missing: " + ", ".join(missing))
    return files


def liberty_models(out_dir):
    target = out_dir / "asap7_liberty_cells.v"
    if target.exists() and target.stat().st_mtime > Path(__file__).stat().st_mtime:
        return target

    # Clock gates are described by a state table, which read_liberty skips, so they come from the hand models.
    script = out_dir / "liberty_cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    lines.append(f"write_verilog -noattr {target}.tmp")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out_dir / "liberty_cells.log"), "-s", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise ModelError(f"yosys could not model the Liberty cells, see {out_dir / 'liberty_cells.log'}")
    os.replace(f"{target}.tmp", target)
    return target


def build(netlists, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    liberty = liberty_models(out_dir)

    hand = module_names(HAND_MODELS)
    from_liberty = module_names(liberty) - hand
    srams = set()
    for path in SRAM_MODELS:
        srams |= module_names(path)

    used = netlist_cells(netlists)
    physical = sorted(cell for cell in used if PHYSICAL_ONLY.match(cell))
    missing = sorted(used - hand - from_liberty - srams - set(physical))
    if missing:
        raise ModelError("no model for " + ", ".join(missing))

    # Hand models take precedence, so their Liberty twins are left out.
    kept = out_dir / "asap7_cells.v"
    with open(liberty) as source, open(kept, "w") as sink:
        skip = False
        for line in source:
            match = MODULE.match(line)
            if match:
                skip = match.group(1) in hand
            if not skip:
                sink.write(line)
            if line.startswith("endmodule"):
                skip = False

    stubs = out_dir / "physical_cells.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))
    return [kept, stubs, HAND_MODELS, *SRAM_MODELS]


def main():
    parser = argparse.ArgumentParser(description="Simulation models for the kit cells that a netlist uses.")
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build/netchecks/cells")
    args = parser.parse_args()

    try:
        for netlist in args.netlists:
            if not netlist.is_file():
                raise ModelError(f"netlist {netlist} not found")
        files = build(args.netlists, args.out)
    except (ModelError, OSError, subprocess.TimeoutExpired) as error:
        print(f"cell models: FAIL, {error}")
        return 1
    print("\n".join(str(path) for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
