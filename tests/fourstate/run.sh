#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/xcheck"
mkdir -p "$work" || exit 1
cd "$root" || exit 1

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "xcheck: FAIL, Icarus Verilog is not installed"
  exit 1
fi

# BUILD
# Icarus runs without the drain tracker's concurrent assertions, which it does not support.
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
if ! iverilog -g2012 -gno-assertions -o "$work/xcheck.vvp" -s tdi_lock_xcheck_tb $files models/*.sv \
     tests/fourstate/icg_cell.sv tests/fourstate/tdi_lock_xcheck_tb.sv > "$work/build.log" 2>&1; then
  echo "xcheck: FAIL, build error, see $work/build.log"
  exit 1
fi

# RUNS
# The run with reset must pass, and the run that never asserts rst_n must fail, which shows that the check can.
timeout 300 vvp -n "$work/xcheck.vvp" > "$work/reset.log" 2>&1
timeout 300 vvp -n "$work/xcheck.vvp" +no_reset > "$work/no_reset.log" 2>&1

failed=0
if [ "$(grep -c '^XCHECK PASS' "$work/reset.log")" -ne 1 ] || grep -q '^XCHECK FAIL' "$work/reset.log"; then
  echo "xcheck: FAIL, a control output is unknown after reset, see $work/reset.log"
  failed=1
else
  grep '^XCHECK PASS' "$work/reset.log"
fi
if ! grep -q '^XCHECK FAIL' "$work/no_reset.log"; then
  echo "xcheck: FAIL, the run without reset was not caught, see $work/no_reset.log"
  failed=1
else
  echo "without reset: $(grep '^XCHECK FAIL' "$work/no_reset.log")"
fi
exit $failed
