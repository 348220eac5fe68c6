#!/bin/sh
# multi-lane layer smoke test: two ends back to back through a lane model
set -u
cd "$(dirname "$0")/../../.."
out=build/ml/smoke
mkdir -p "$out"
status=0

rtl="rtl/common/router_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
     rtl/ml/ml_deskew.sv rtl/ml/ml_receive.sv rtl/ml/ml_transmit.sv rtl/ml/ml_layer.sv"

# lint
if verilator --lint-only -Wall --top-module ml_layer $rtl > "$out/lint.log" 2>&1; then
  echo "pass: lint"
else
  echo "FAIL: lint (see $out/lint.log)"
  status=1
fi

# verilator build
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module ml_smoke_tb -Mdir "$out/obj" -o ml_smoke -j 2 \
  $rtl tests/unit/ml_smoke/ml_smoke_tb.sv > "$out/build.log" 2>&1 || {
  echo "FAIL: build (see $out/build.log)"
  exit 1
}

"$out/obj/ml_smoke" > "$out/none.log" 2>&1
if [ $? -eq 0 ] && grep -q "ml_smoke: PASS" "$out/none.log"; then
  echo "pass: normal run"
else
  echo "FAIL: normal run (see $out/none.log)"
  echo "FAIL: fault runs not judged, because the normal run failed"
  exit 1
fi

# each fault must fail the run, and for the reason given
while read -r fault reason; do
  "$out/obj/ml_smoke" +fault="$fault" > "$out/$fault.log" 2>&1
  if [ $? -ne 0 ] && grep -q -- "$reason" "$out/$fault.log"; then
    echo "pass: fault $fault caught ($reason)"
  else
    echo "FAIL: fault $fault not caught as '$reason' (see $out/$fault.log)"
    status=1
  fi
done < tests/unit/ml_smoke/faults.txt

# the normal run again in icarus, which reports a failed assertion without
# changing its exit status
if iverilog -g2012 -o "$out/icarus.vvp" -s ml_smoke_tb $rtl tests/unit/ml_smoke/ml_smoke_tb.sv \
     > "$out/icarus_build.log" 2>&1 \
   && vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 \
   && grep -q "ml_smoke: PASS" "$out/icarus.log" && ! grep -q "^ERROR" "$out/icarus.log"; then
  echo "pass: normal run in icarus"
else
  echo "FAIL: normal run in icarus (see $out/icarus.log)"
  status=1
fi

exit $status
