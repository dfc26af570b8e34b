#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instance_blocks(lines):
    start = None
    for number, line in enumerate(lines):
        if start is None and re.match(r"^\s*SDF\w+_ASAP7_75t_\w+\s", line):
            start = number
        if start is not None and line.rstrip().endswith(");"):
            yield start, number
            start = None


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan link broken.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--chains", type=Path, default=Path("build/flow/reports/scan_chains.txt"))
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--mode", choices=["tie", "skip"], default="tie",
                        help="tie the link low, or skip the flop before the last one")
    args = parser.parse_args()

    # The last flop of the chain is named in the chain report, and its SI comes from the flop before it.
    row = [line.split() for line in args.chains.read_text().splitlines()[1:] if line.split()[0] == str(args.chain)]
    last = row[0][4]

    lines = args.netlist.read_text().splitlines(keepends=True)
    flops = {}
    for start, end in instance_blocks(lines):
        text = "".join(lines[start:end + 1])
        name = text.split()[1].lstrip("\\")
        flops[name] = (start, end, dict(PIN.findall(text)))
    if last not in flops:
        sys.exit(f"{last} is not a scan flop of {args.netlist}")

    start, end, pins = flops[last]
    link = pins["SI"].strip()
    if args.mode == "tie":
        replacement = "1'b0"
    else:
        previous = [pins for _, _, pins in flops.values() if pins["QN"].strip() == link]
        if len(previous) != 1:
            sys.exit(f"the SI net {link} of {last} does not come straight from a scan flop")
        replacement = previous[0]["SI"].strip()

    for number in range(start, end + 1):
        lines[number] = lines[number].replace(f".SI({pins['SI']})", f".SI({replacement})")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"chain {args.chain}: SI of {last} changed from {link} to {replacement}")


if __name__ == "__main__":
    main()
