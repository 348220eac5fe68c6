#!/usr/bin/env bash
# usage: run.sh [seed] [build directory]; exits non-zero when timing fails
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
build=${2:-$root/build/ooc/selftest}
mkdir -p "$build"

yosys -q -l "$build/yosys_seed$seed.log" -p "
  read_slang $root/rtl/selftest/selftest_port.sv --top selftest_port
  synth_ecp5 -nowidelut -top selftest_port -json $build/selftest_seed$seed.json
  tee -q -o $build/yosys_stat_seed$seed.txt stat
" || exit 1

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --router router2 \
  --json "$build/selftest_seed$seed.json" --freq 100 --seed "$seed" \
  --report "$build/report_seed$seed.json" -l "$build/nextpnr_seed$seed.log" > /dev/null 2>&1
status=$?

log=$build/nextpnr_seed$seed.log
echo "seed $seed"
grep -E 'LUT4|CCU2C|TRELLIS_FF' "$build/yosys_stat_seed$seed.txt" | sed 's/^ *//'
grep -A 30 'Device utilisation' "$log" | grep -E 'TRELLIS_COMB|TRELLIS_FF' | sed 's/^Info: *//'
grep 'Max frequency for clock' "$log" | tail -n 1
if ! grep -q 'Max frequency for clock' "$log"; then
  echo "no timing report in $log"
  exit 1
fi
exit $status
