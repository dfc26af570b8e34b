#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/murphi"
limit=300

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$work" || exit 1

failed=0
for name in messages pipeline; do
  log="$work/$name.log"
  if ! rumur --quiet --threads 4 --output "$work/$name.c" "$root/model/murphi/$name.m" ||
     ! cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c"; then
    echo "$name: FAIL, build error"
    failed=1
    continue
  fi

  start=$SECONDS
  timeout "$limit" "$work/$name" > "$log" 2>&1
  code=$?
  took=$((SECONDS - start))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$code" -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    failed=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$name: FAIL after $took s, see $log"
    grep -E 'failed|violated|not hit|deadlock|error:' "$log" | grep -v '^\s*thread' | head -n 5
    failed=1
  else
    echo "$name: pass, $states, $took s"
  fi
done

exit $failed
