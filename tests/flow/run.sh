#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/flow
misses=0

if python3 "$root/scripts/check_flow.py" "$root" > /dev/null; then
  echo "ok   committed flow passes"
else
  echo "MISS committed flow fails"; misses=$((misses + 1))
fi

for bad in "$root"/tests/cases/flow/*.sh; do
  rm -rf "$work" && mkdir -p "$work/syn"
  cp "$root/syn/synth.sh" "$root/syn/pnr.sh" "$work/syn/"
  cp "$bad" "$work/syn/$(basename "$bad" | sed 's/^[a-z_]*-//')"
  if python3 "$root/scripts/check_flow.py" "$work" > "$work.log" 2>&1; then
    echo "MISS $(basename "$bad") passes"; misses=$((misses + 1))
  else
    echo "ok   $(basename "$bad") fails"
  fi
done

# the place-and-route report refuses a log without completed routing
if python3 "$root/scripts/pnr_report.py" "$root/tests/cases/pnr_report" > "$work.report.log" 2>&1; then
  echo "MISS pnr_report passes a log without routing"; misses=$((misses + 1))
else
  echo "ok   pnr_report fails on a log without routing"
fi

# the crossing report on its small designs and bad documents
if bash "$root/tests/flow/crossings.sh" > "$work.crossings.log" 2>&1; then
  echo "ok   crossing report cases"
else
  echo "MISS crossing report cases"; misses=$((misses + 1))
fi

[ "$misses" -eq 0 ] && echo "flow: all expectations met"
[ "$misses" -eq 0 ]
