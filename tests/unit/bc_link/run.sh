#!/usr/bin/env bash
# link layer broadcast: two ends back to back, every case
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
export PATH=$root/scripts/bin:$PATH
build=${BC_LINK_BUILD:-$root/build/bc_link}
rtl=${BC_LINK_RTL:-$root/rtl}
tb=$root/tests/unit/bc_link/bc_link_tb.sv
passed=0
failed=0
mkdir -p "$build"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

# an unknown module or a missing port is an error, not a warning
sources="$rtl/common/router_pkg.sv $rtl/common/ram_sdp.sv $rtl/link/link_rx_vc.sv $rtl/link/link_rx.sv
         $rtl/link/link_session.sv $rtl/link/link_tx.sv $rtl/link/link_layer.sv"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module bc_link_tb -Mdir "$build/obj" -CFLAGS -O1 $sources "$tb" > "$build/verilator.log" 2>&1; then
  echo "FAIL: bench does not build against $rtl (see $build/verilator.log)"
  grep -m 10 '%Error' "$build/verilator.log"
  exit 1
fi

for name in deliver enable corrupt withdraw disconnect; do
  for seed in 1 2; do
    log=$build/${name}_seed$seed.log
    timeout 600 "$build/obj/Vbc_link_tb" +case=$name +seed=$seed > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^bc_link $name: PASS" "$log"; then
      echo "pass: $name, seed $seed"
      passed=$((passed + 1))
    else
      echo "FAIL: $name, seed $seed, exit $status (see $log)"
      grep -m 5 '^ERROR' "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "bc_link: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
