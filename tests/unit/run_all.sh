#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
# verilator through scripts/bin/verilator, which deletes each build's
# precompiled headers when it ends (disk use; see that script)
export PATH=$root/scripts/bin:$PATH
known=$root/tests/known_failures.txt
passed=0
failed=0
known_failed=0
jobs=${UNIT_JOBS:-4}
export COMMON_FAULTS=${COMMON_FAULTS:-sample}
logs=$root/build/unit
mkdir -p "$logs"

# longest first, so that the last to start are short
suites=(link_tx_smoke bc_link bc_xbar selftest_smoke phy_smoke link_rx_smoke common xbar_smoke regs_smoke xbar_bc_self link_smoke clock_smoke flow regs ml_smoke link partner ml xbar head_latency selftest link_switch_proof pins)

run_suite() {
  local name=$1 script
  if [ "$name" = flow ] || [ "$name" = pins ]; then
    script=tests/$name/run.sh
  else
    script=tests/unit/$name/run.sh
  fi
  if [ ! -f "$script" ]; then
    echo "missing" > "$logs/$name.status"
    return
  fi
  if bash "$script" > "$logs/$name.log" 2>&1; then
    echo "pass" > "$logs/$name.status"
  else
    echo "fail" > "$logs/$name.status"
  fi
}

for name in "${suites[@]}"; do
  run_suite "$name" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
done
wait

for name in "${suites[@]}"; do
  status=$(cat "$logs/$name.status")
  listed=no
  grep -qx "$name" "$known" 2>/dev/null && listed=yes
  case "$status:$listed" in
    pass:no)  echo "pass        $name"; passed=$((passed + 1)) ;;
    pass:yes) echo "FAIL        $name passes but is listed in tests/known_failures.txt"; failed=$((failed + 1)) ;;
    fail:yes) echo "known miss  $name (see its log and the README known issues)"; known_failed=$((known_failed + 1)) ;;
    fail:no)  echo "FAIL        $name, log in build/unit/$name.log"; tail -n 15 "$logs/$name.log"; failed=$((failed + 1)) ;;
    missing:*) echo "FAIL        $name has no run.sh"; failed=$((failed + 1)) ;;
  esac
done

echo "unit: $passed passed, $failed failed, $known_failed known misses"
[ "$failed" -eq 0 ]
