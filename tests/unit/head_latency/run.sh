#!/bin/bash
# head latency of one VC through the link receiver and the crossbar, against
# the figure of the one-VC rate model, then the same run on a wrong figure
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${HEAD_LATENCY_BUILD:-$root/build/head_latency}
bench=tests/unit/head_latency
mkdir -p "$out"
status=0

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

latency=$(sed -n 's/^HEAD_LATENCY = \([0-9][0-9]*\)\b.*/\1/p' models/rate_one_vc.py)
if [ -z "$latency" ]; then
  echo "FAIL: no HEAD_LATENCY in models/rate_one_vc.py"
  exit 1
fi

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module head_latency_tb -Mdir "$out/obj" -o head_latency -j 2 -CFLAGS -O1 \
    rtl/common/router_pkg.sv rtl/common/ram_sdp.sv rtl/link/link_rx_vc.sv rtl/link/link_rx.sv \
    rtl/link/link_session.sv rtl/xbar/*.sv $bench/head_latency_tb.sv > "$out/build.log" 2>&1; then
  echo "FAIL: build (see $out/build.log)"
  exit 1
fi

# the model's figure
"$out/obj/head_latency" +head_latency="$latency" > "$out/model.log" 2>&1
if [ $? -eq 0 ] && grep -q '^head_latency: PASS' "$out/model.log"; then
  echo "pass: $latency cycles from the last word to the grant, as in the model"
else
  echo "FAIL: model figure of $latency cycles (see $out/model.log)"
  grep '^ERROR' "$out/model.log"
  status=1
fi
grep -E ': (latency|turn) ' "$out/model.log" | sed 's/^/     /'

# one cycle short must fail the latency check
"$out/obj/head_latency" +head_latency=$((latency - 1)) > "$out/short.log" 2>&1
if [ $? -ne 0 ] && grep -q '^ERROR latency' "$out/short.log"; then
  echo "pass: a figure of $((latency - 1)) cycles fails the latency check"
else
  echo "FAIL: a figure of $((latency - 1)) cycles was not caught (see $out/short.log)"
  status=1
fi

exit $status
