#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import netsim

ROOT = netsim.ROOT
LATENCY_CYCLES = 9
WORKLOAD = "+test=workload"
HARNESS = ROOT / "tests/gates/tdi_lock_harness.sv"
TOP = re.compile(r"^(\s*module\s+)tdi_lock\b", re.MULTILINE)


# The harness takes the name tdi_lock, so the netlist's own top is renamed in a copy.
def rename_top(netlists, work):
    copies = []
    found = 0
    for number, netlist in enumerate(netlists):
        text = netlist.read_text()
        text, count = TOP.subn(r"\1tdi_lock_netlist", text)
        found += count
        copy = work / f"netlist_{number}.v"
        copy.write_text(text)
        copies.append(copy)
    if found != 1:
        raise netsim.CheckError(f"the netlist files define tdi_lock {found} times, once expected")
    return copies


def main():
    parser = argparse.ArgumentParser(description="Workload run of the testbench on a tdi_lock netlist.")
    parser.add_argument("netlists", nargs="*", type=Path, default=[ROOT / "build/flow/final.v"],
                        help="Verilog files that together define tdi_lock")
    parser.add_argument("--work", type=Path, default=ROOT / "build/netchecks/latency")
    args = parser.parse_args()

    try:
        bench = json.loads((ROOT / "design.json").read_text())["bench"]
        runs = [entry for entry in bench["plusargs"] if WORKLOAD in entry.split()]
        if len(runs) != 1:
            raise netsim.CheckError(f"design.json has {len(runs)} workload runs, one expected")

        netlists = [netlist.absolute() for netlist in args.netlists]
        work = args.work.absolute()
        sources = netsim.models(netlists, work) + rename_top(netlists, work) + [HARNESS]
        sources += [ROOT / path for path in bench["files"]]
        flags = [f"-I{ROOT / path}" for path in bench.get("inc", [])]
        binary = netsim.verilate(bench["top"], sources, work, flags)

        # The bench holds scan_en and scan_in low itself. Registers and SRAMs start from zero, as in the
        # RTL runs of the same bench.
        log = work / "workload.log"
        command = [binary, *runs[0].split(), "+verilator+seed+1", "+verilator+rand+reset+0"]
        status = netsim.run(command, log, netsim.RUN_SECONDS)
        text = log.read_text(errors="replace")
    except (netsim.CheckError, OSError, KeyError, ValueError) as error:
        print(f"gate-latency: FAIL, {error}")
        return 1

    # VERDICT
    latencies = re.findall(r"^FIGURE latency_cycles (\d+)\s*$", text, re.MULTILINE)
    passed = re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) and not re.search(r"^BENCH FAIL", text, re.MULTILINE)
    problems = []
    if status != 0:
        problems.append(f"the simulation exited with status {status}")
    if latencies != [str(LATENCY_CYCLES)]:
        problems.append(f"latency_cycles {', '.join(latencies) or 'not reported'}, {LATENCY_CYCLES} required")
    if not passed:
        problems.append("no BENCH PASS")
    names = " ".join(str(netlist) for netlist in args.netlists)
    if problems:
        print(f"gate-latency: FAIL, {'; '.join(problems)} on {names}, see {log}")
        return 1
    print(f"gate-latency: PASS, latency_cycles {LATENCY_CYCLES} and BENCH PASS in the workload run on {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
