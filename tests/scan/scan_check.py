#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gates"))
import netsim  # noqa: E402

ROOT = netsim.ROOT
CHAINS = 8
SEEDS = (1, 2)
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s")


def read_report(path):
    lengths = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise netsim.CheckError(f"chain report {path} not found")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not all(field.isdigit() for field in fields[:3]):
            raise netsim.CheckError(f"cannot read '{line}' in {path}")
        chain, length, parity = (int(field) for field in fields[:3])
        if parity != length % 2:
            raise netsim.CheckError(f"chain {chain} has length {length} but parity {parity} in {path}")
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise netsim.CheckError(f"{path} does not list chains 0 to {CHAINS - 1}")
    return lengths


def count_scan_flops(netlist):
    with open(netlist) as text:
        return sum(1 for line in text if SCAN_FLOP.match(line))


# PATTERN
# A 31-bit LFSR with its own seed per chain, so that no stretch of the pattern repeats within the run and a
# chain that picks up another chain's bits does not match either.
def pattern_bits(chain, cycles):
    state = 0x5A5A5A5 + 0x1234567 * (chain + 1)
    bits = []
    for _ in range(cycles):
        feedback = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFFFF
        bits.append(feedback)
    return bits


def read_outputs(log, cycles):
    lines = Path(log).read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise netsim.CheckError(f"{log} holds {len(lines)} lines, {cycles} expected")
    return [[line[CHAINS - 1 - chain] for line in lines] for chain in range(CHAINS)]


# LAG SEARCH
# Every flop inverts, so a chain of length L returns bit t of the pattern at cycle t + L, inverted when L is odd.
# A bit that differs between the two power-up seeds stands for an unknown.
def find_length(pattern, runs, max_length):
    cycles = len(pattern)
    for lag in range(1, max_length + 1):
        inversion = lag % 2
        if all(run[t] == str(pattern[t - lag] ^ inversion) for run in runs for t in range(lag, cycles)):
            return lag
    return None


def diagnose(pattern, runs, lag):
    cycles = len(pattern)
    unknown = [t for t in range(lag, cycles) if len({run[t] for run in runs}) > 1]
    wrong = [t for t in range(lag, cycles) if runs[0][t] != str(pattern[t - lag] ^ (lag % 2))]
    text = f"{len(wrong)} of {cycles - lag} bits differ at the reported length {lag}"
    if wrong:
        text += f" (first at cycle {wrong[0]})"
    if unknown:
        text += f", {len(unknown)} bits depend on the power-up state (first at cycle {unknown[0]})"
    return text


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a tdi_lock netlist.")
    parser.add_argument("netlist", nargs="?", type=Path, default=ROOT / "build/flow/final.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/flow/reports/scan_chains.txt",
                        help="chain report of the flow")
    parser.add_argument("--work", type=Path, default=ROOT / "build/netchecks/scan")
    args = parser.parse_args()
    work = args.work.absolute()

    try:
        expected = read_report(args.chains)
        netlist = args.netlist.absolute()
        sources = netsim.models([netlist], work) + [netlist, ROOT / "tests/scan/tdi_lock_scan_tb.sv"]

        # The pattern fills the longest chain four times, so every lag up to twice the reported length is
        # searched over at least two flushes of the chain.
        longest = max(expected.values())
        cycles = 4 * longest + 64
        patterns = [pattern_bits(chain, cycles) for chain in range(CHAINS)]
        pattern_file = work / "pattern.hex"
        pattern_file.write_text("".join(
            f"{sum(patterns[chain][t] << chain for chain in range(CHAINS)):02x}\n" for t in range(cycles)))

        binary = netsim.verilate("tdi_lock_scan_tb", sources, work)

        runs = []
        for seed in SEEDS:
            log = work / f"shift_seed{seed}.txt"
            log.unlink(missing_ok=True)
            command = [binary, f"+pattern={pattern_file}", f"+log={log}", f"+cycles={cycles}",
                       "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
            run_log = work / f"run_seed{seed}.log"
            if netsim.run(command, run_log, netsim.RUN_SECONDS) != 0:
                raise netsim.CheckError(f"simulation failed, see {run_log}")
            runs.append(read_outputs(log, cycles))
        scan_flops = count_scan_flops(netlist)
    except netsim.CheckError as error:
        print(f"scan-sim: FAIL, {error}")
        return 1

    # CHAINS
    failures = []
    lengths = {}
    for chain in range(CHAINS):
        chain_runs = [run[chain] for run in runs]
        length = find_length(patterns[chain], chain_runs, 2 * longest)
        lengths[chain] = length
        if length is None:
            failures.append(f"chain {chain}: scan_out does not follow scan_in at any length, "
                            + diagnose(patterns[chain], chain_runs, expected[chain]))
        elif length != expected[chain]:
            failures.append(f"chain {chain}: {length} flops, {expected[chain]} in the chain report")
        print(f"chain {chain}  length {length if length else '-':>5}  report {expected[chain]:>5}")

    measured = sum(length for length in lengths.values() if length)
    if not failures and measured != scan_flops:
        failures.append(f"the chains hold {measured} flops of the {scan_flops} scan flops in the netlist")

    if failures:
        for failure in failures:
            print(failure)
        print(f"scan-sim: FAIL, {'; '.join(failure.split(',')[0] for failure in failures)} in {args.netlist}")
        return 1
    print(f"scan-sim: PASS, {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops "
          f"hold all {scan_flops} scan flops, {cycles} shift cycles with no bit lost or unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
