#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# With a netlist as argument the check runs on it, and without one on the RTL.
netlist=${1:-}
if [ -n "$netlist" ]; then
  name=gate-xcheck
  work="$root/build/netchecks/xcheck"
else
  name=xcheck
  work="$root/build/xcheck"
fi
mkdir -p "$work" || exit 1

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "$name: FAIL, Icarus Verilog is not installed"
  exit 1
fi

# SOURCES
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "$name: FAIL, netlist $netlist not found"
    exit 1
  fi
  if ! models=$(python3 tests/gates/cell_models.py "$netlist" --out "$work/cells"); then
    echo "$name: FAIL, $models"
    exit 1
  fi
  sources="$models $netlist"
  target=$netlist
  mode=+netlist
else
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
  sources="$files models/*.sv tests/fourstate/icg_cell.sv"
  target=RTL
  mode=
fi

# BUILD
# Icarus runs without the drain tracker's concurrent assertions, which it does not support.
if ! iverilog -g2012 -gno-assertions -o "$work/xcheck.vvp" -s tdi_lock_xcheck_tb $sources \
     tests/fourstate/tdi_lock_xcheck_tb.sv > "$work/build.log" 2>&1; then
  echo "$name: FAIL, build error, see $work/build.log"
  exit 1
fi

# RUNS
# The run with reset must pass, and the run that never asserts rst_n must fail, which shows that the check can.
timeout 600 vvp -n "$work/xcheck.vvp" $mode > "$work/reset.log" 2>&1 &
reset_run=$!
timeout 600 vvp -n "$work/xcheck.vvp" $mode +no_reset > "$work/no_reset.log" 2>&1 &
no_reset_run=$!
wait $reset_run
wait $no_reset_run

# VERDICT
if [ "$(grep -c '^XCHECK PASS' "$work/reset.log")" -ne 1 ] || grep -q '^XCHECK FAIL' "$work/reset.log"; then
  echo "$name: FAIL, a control output is unknown after reset on $target, see $work/reset.log"
  exit 1
fi
if ! grep -q '^XCHECK FAIL' "$work/no_reset.log"; then
  echo "$name: FAIL, the run without reset on $target was not caught, see $work/no_reset.log"
  exit 1
fi
passed=$(grep '^XCHECK PASS' "$work/reset.log" | sed 's/^XCHECK PASS: //')
caught=$(grep '^XCHECK FAIL' "$work/no_reset.log" | sed 's/^XCHECK FAIL: //')
echo "$name: PASS, $passed on $target, and without reset $caught"
