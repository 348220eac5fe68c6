#!/usr/bin/env bash
# crossbar broadcast path: build against the crossbar's ports, then every case
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
export PATH=$root/scripts/bin:$PATH
build=${BC_XBAR_BUILD:-$root/build/bc_xbar}
rtl=${BC_XBAR_RTL:-$root/rtl/xbar}
tb=$root/tests/unit/bc_xbar/bc_xbar_tb.sv
passed=0
failed=0
mkdir -p "$build"

for tool in verilator; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# an unknown module or a missing port is an error, not a warning
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
    --timescale 1ns/1ps --top-module bc_xbar_tb -Mdir "$build/obj" "$rtl"/*.sv "$tb" > "$build/verilator.log" 2>&1; then
  echo "FAIL: bench does not build against $rtl (see $build/verilator.log)"
  grep -m 10 '%Error' "$build/verilator.log"
  exit 1
fi

for name in flood stall not_target room quiesce; do
  for seed in 1 2; do
    log=$build/${name}_seed$seed.log
    timeout 600 "$build/obj/Vbc_xbar_tb" +case=$name +seed=$seed > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^bc_xbar $name: PASS" "$log"; then
      echo "pass: $name, seed $seed"
      passed=$((passed + 1))
    else
      echo "FAIL: $name, seed $seed, exit $status (see $log)"
      grep -m 5 '^ERROR' "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "bc_xbar: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
