#!/usr/bin/env bash
# Smoke test of the SPI slave, register file and supervisor in Verilator and
# in Icarus (four-state). The same test then runs on copies of the RTL with
# one planted fault each, and every one of them must fail it.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/regs/smoke
mkdir -p "$out"

common="$root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv
  $root/rtl/common/handshake_cdc.sv $root/rtl/common/ram_sdp.sv"
units="spi_slave.sv regfile.sv counter_bank.sv event_trace.sv supervisor.sv"
bench=$root/tests/unit/regs_smoke/regs_smoke_tb.sv

# lint
status=0
for top in spi_slave regfile supervisor; do
  if ! verilator --lint-only -Wall --top-module $top $common $root/rtl/regs/*.sv \
      $root/rtl/sup/supervisor.sv > "$out/lint_$top.log" 2>&1; then
    echo "FAIL: lint of $top, see $out/lint_$top.log"
    status=1
  fi
done

# build and run one copy of the design: simulator, name, RTL directory
# returns 0 on a pass, 1 on a failed test and 2 when it does not build
simulate() {
  local simulator=$1 name=$2 rtl=$3
  local sources=""
  for unit in $units; do
    sources="$sources $rtl/$unit"
  done
  rm -rf "$out/$name"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
      -Wno-UNDRIVEN -Wno-WIDTHEXPAND -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -j 2 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module regs_smoke_tb -Mdir "$out/$name" -o sim $common $sources "$bench" \
      > "$out/$name.build.log" 2>&1 || return 2
    timeout 600 "$out/$name/sim" > "$out/$name.log" 2>&1 || return 1
  else
    mkdir -p "$out/$name"
    printf '+timescale+1ns/1ps\n' > "$out/$name/timescale.cf"
    iverilog -g2012 -c "$out/$name/timescale.cf" -o "$out/$name/sim.vvp" $common $sources \
      "$bench" > "$out/$name.build.log" 2>&1 || return 2
    timeout 900 vvp -n "$out/$name/sim.vvp" > "$out/$name.log" 2>&1 || return 1
  fi
  grep -q "^PASS regs_smoke" "$out/$name.log" || return 1
  return 0
}

# the design as it is
mkdir -p "$out/rtl"
cp $root/rtl/regs/*.sv $root/rtl/sup/supervisor.sv "$out/rtl/"
for simulator in verilator icarus; do
  simulate $simulator "main_$simulator" "$out/rtl"
  case $? in
    0) echo "pass: smoke test in $simulator" ;;
    1) echo "FAIL: smoke test in $simulator, see $out/main_$simulator.log"
       grep -E "FAIL|Fatal" "$out/main_$simulator.log" | head -20
       status=1 ;;
    *) echo "FAIL: smoke test does not build in $simulator, see $out/main_$simulator.build.log"
       status=1 ;;
  esac
done

# planted faults, fields split by @: simulator, name, file, original text,
# faulty text and, where other checks might fail first, the message that must
# be among the failures
faults=(
  "verilator@turnaround@spi_slave.sv@TURN_READY     = 8'hA5;@TURN_READY     = 8'hA4;"
  "verilator@ready_ignored@spi_slave.sv@assign can_issue     = ready && !waiting;@assign can_issue     = !waiting;"
  "verilator@clear_loses_event@counter_bank.sv@count <= WIDTH'(increment[4*i +: 4]);@count <= '0;"
  "verilator@trace_order@event_trace.sv@lane_burst, lane_los, lane_reached_active@lane_los, lane_burst, lane_reached_active"
  "verilator@reload_after_two@supervisor.sv@attempts[2*n +: 2] == 2'd2 && !reloaded;@attempts[2*n +: 2] == 2'd1 && !reloaded;"
  "verilator@scrub_uncounted@supervisor.sv@scrub_corrected[n] <= mismatch;@scrub_corrected[n] <= 1'b0;"
  "verilator@late_answer@spi_slave.sv@assign send          = pending && send_ready;@assign send          = pending && send_ready && (request_word[47] || bit_index > 6'd19);@FAIL answer later than 1 us"
  "icarus@enable_unreset@regfile.sv@lane_enable        <= 12'hFFF;@@FAIL unknown control output"
  "verilator@busy_wrong_port@regfile.sv@{selftest_busy[port], selftest_control@{selftest_busy[0], selftest_control@FAIL self-test busy of port"
)

for fault in "${faults[@]}"; do
  IFS='@' read -r simulator name file original faulty message <<< "$fault"
  mkdir -p "$out/fault_$name.rtl"
  cp "$out/rtl/"*.sv "$out/fault_$name.rtl/"
  if ! python3 -c '
import sys
path, original, faulty = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, faulty))
' "$out/fault_$name.rtl/$file" "$original" "$faulty"; then
    echo "FAIL: fault $name, text not found once in $file"
    status=1
    continue
  fi
  simulate $simulator "fault_$name" "$out/fault_$name.rtl"
  result=$?
  if [ $result -eq 1 ] && [ -n "$message" ] && ! grep -q "$message" "$out/fault_$name.log"; then
    echo "FAIL: fault $name failed the test without \"$message\""
    status=1
    continue
  fi
  case $result in
    1) echo "pass: fault $name caught in $simulator" ;;
    0) echo "FAIL: fault $name not caught in $simulator"; status=1 ;;
    *) echo "FAIL: fault $name does not build, see $out/fault_$name.build.log"; status=1 ;;
  esac
done

exit $status
