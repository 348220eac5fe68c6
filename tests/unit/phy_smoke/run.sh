#!/usr/bin/env bash
# Lane PHY checks. Every clean run must pass, and every harness fault and
# planted RTL fault must fail the check named beside it.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/phy/smoke
unit=tests/unit/phy_smoke
mkdir -p "$out"
cd "$root" || exit 1
failures=0

fail() {
  echo "FAIL  $*"
  failures=$((failures + 1))
}

for tool in verilator iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "FAIL  tool $tool not found"; exit 1; }
done

common=rtl/common
coder_rtl="$common/code8b10b_pkg.sv $common/enc8b10b.sv $common/dec8b10b.sv
           $common/enc8b10b_reg.sv $common/dec8b10b_reg.sv"
fifo_rtl="$common/sync_bit.sv $common/reset_sync.sv $common/reset_leaf.sv $common/gray_counter.sv
          $common/gray_to_binary.sv $common/async_fifo_lut.sv"
rx_rtl="$common/router_pkg.sv $common/code8b10b_pkg.sv $common/dec8b10b.sv
        $common/dec8b10b_reg.sv $common/reset_leaf.sv rtl/phy/lane_rx_fabric.sv"
tx_rtl="$common/router_pkg.sv $common/code8b10b_pkg.sv $common/enc8b10b.sv
        $common/enc8b10b_reg.sv $fifo_rtl rtl/phy/lane_tx_fabric.sv"
lane_rtl="$common/router_pkg.sv $common/code8b10b_pkg.sv $common/dec8b10b.sv
          $common/enc8b10b.sv $common/dec8b10b_reg.sv $common/enc8b10b_reg.sv $fifo_rtl
          $common/handshake_cdc.sv rtl/phy/*.sv"

# lint of the fabrics and of the pipelined coder and FIFO settings
lint() {
  local name=$1 top=$2 parameter=$3
  shift 3
  if verilator --lint-only -Wall $parameter --top-module "$top" "$@" > "$out/lint_$name.log" 2>&1; then
    echo "pass  lint of $name"
  else
    fail "lint of $name, see $out/lint_$name.log"
  fi
}

lint lane_rx_fabric lane_rx_fabric "" $rx_rtl
lint lane_tx_fabric lane_tx_fabric "" $tx_rtl
for pipeline in 1 2; do
  lint "enc8b10b_reg_$pipeline" enc8b10b_reg -GPIPELINE=$pipeline $coder_rtl
  lint "dec8b10b_reg_$pipeline" dec8b10b_reg -GPIPELINE=$pipeline $coder_rtl
done
lint async_fifo_lut_1 async_fifo_lut -GREAD_PIPELINE=1 $fifo_rtl

# sources of each testbench from a source tree
bench_sources() {
  local bench=$1 tree=$2 files
  case "$bench" in
    coder_pipeline_tb) files="$coder_rtl" ;;
    code_tables_tb)    files="$common/code8b10b_pkg.sv" ;;
    tb_async_fifo)     files="$fifo_rtl" ;;
    rx_train_tb)       files="$rx_rtl" ;;
    phy_smoke_tb)      files="$lane_rtl sim/primitives/*.sv" ;;
  esac
  for file in $files; do
    echo "$tree/$file"
  done
  case "$bench" in
    tb_async_fifo) echo "tests/unit/common/tb_async_fifo.sv $unit/fifo_read_pipeline.sv" ;;
    *)             echo "$unit/$bench.sv" ;;
  esac
}

# build <bench> <simulator> <tree> <directory> [verilator options]
build() {
  local bench=$1 simulator=$2 tree=$3 dir=$4
  shift 4
  mkdir -p "$dir"
  if [ "$simulator" = icarus ]; then
    local tops="-s $bench"
    [ "$bench" = tb_async_fifo ] && tops="$tops -s fifo_read_pipeline"
    iverilog -g2012 $tops -o "$dir/bench.vvp" $(bench_sources "$bench" "$tree") \
      > "$dir/build.log" 2>&1
  else
    verilator --binary --timing -O2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD --top-module "$bench" -Mdir "$dir/obj" -o bench "$@" \
      $(bench_sources "$bench" "$tree") > "$dir/build.log" 2>&1
  fi
}

# run <simulator> <directory> <log> [plusargs]
run() {
  local simulator=$1 dir=$2 log=$3
  shift 3
  if [ "$simulator" = icarus ]; then
    timeout 600 vvp -n "$dir/bench.vvp" "$@" > "$log" 2>&1
  else
    timeout 600 "$dir/obj/bench" "$@" > "$log" 2>&1
  fi
}

passed() {
  local bench=$1 log=$2 mark
  case "$bench" in
    coder_pipeline_tb) mark="PASS coder pipeline" ;;
    code_tables_tb)    mark="PASS code tables" ;;
    tb_async_fifo)     mark="PASS tb_async_fifo" ;;
    rx_train_tb)       mark="PASS rx training" ;;
    phy_smoke_tb)      mark="PASS phy smoke" ;;
  esac
  grep -q "^$mark" "$log" && ! grep -q "FAIL" "$log"
}

# clean runs of the unit benches
for entry in coder_pipeline_tb:verilator code_tables_tb:verilator code_tables_tb:icarus \
             tb_async_fifo:icarus rx_train_tb:verilator; do
  bench=${entry%%:*}
  simulator=${entry##*:}
  dir=$out/$bench.$simulator
  rm -rf "$dir"
  start=$(date +%s)
  if ! build "$bench" "$simulator" . "$dir"; then
    fail "$bench does not build in $simulator, see $dir/build.log"
  elif ! run "$simulator" "$dir" "$dir/run.log" || ! passed "$bench" "$dir/run.log"; then
    fail "$bench in $simulator, see $dir/run.log"
  else
    echo "pass  $bench in $simulator, $(( $(date +%s) - start )) s"
  fi
done

# two lane PHYs back to back, lane B numbered 1 and 2; each harness fault
# must fail the check named beside it
for lane in 1 2; do
  build phy_smoke_tb verilator . "$out/lane$lane" -GLANE_B=$lane ||
    fail "phy_smoke_tb with lane B $lane does not build, see $out/lane$lane/build.log"
done

cases="1:none:pass 2:none:pass 1:stuck_line:active 1:drift:settings 1:bit_error:transfer
       1:glitchy_cut:los 1:no_return:return"

run_case() {
  local lane=${1%%:*} rest=${1#*:}
  local name=${rest%%:*} expect=${rest##*:}
  local log=$out/lane${lane}_$name.log
  [ -x "$out/lane$lane/obj/bench" ] || { echo "FAIL  $name on lane $lane: not built"; return 1; }
  timeout 300 "$out/lane$lane/obj/bench" +fault="$name" > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^PASS phy smoke" "$log"; then
      echo "pass  smoke with lane B $lane"
    else
      echo "FAIL  smoke with lane B $lane: exit $status, see $log"
      return 1
    fi
  elif [ $status -ne 0 ] && grep -q "check $expect failed" "$log"; then
    echo "pass  smoke $name (check $expect failed as planted)"
  else
    echo "FAIL  smoke $name: expected check $expect to fail, exit $status, see $log"
    return 1
  fi
}

set -- $cases
while [ $# -gt 0 ]; do
  run_case "$1" > "$out/result.1" &
  first=$!
  second=
  if [ $# -gt 1 ]; then
    run_case "$2" > "$out/result.2" &
    second=$!
  fi
  wait $first || failures=$((failures + 1))
  cat "$out/result.1"
  if [ -n "$second" ]; then
    wait $second || failures=$((failures + 1))
    cat "$out/result.2"
    shift
  fi
  shift
done

# planted RTL faults, each in its own copy of the sources
while IFS=$'\t' read -r -u 3 name bench simulator file expected text replacement; do
  [[ "$name" =~ ^# || -z "$name" ]] && continue
  tree=$out/faults/$name/tree
  rm -rf "$out/faults/$name"
  mkdir -p "$tree/sim"
  cp -r rtl "$tree/"
  cp -r sim/primitives "$tree/sim/"
  if ! python3 tests/unit/common/plant_fault.py "$unit/mutants.tsv" "$name" "$tree" \
       > "$out/faults/$name/plant.log" 2>&1; then
    fail "fault $name could not be planted, see $out/faults/$name/plant.log"
    continue
  fi
  dir=$out/faults/$name/run
  if ! build "$bench" "$simulator" "$tree" "$dir"; then
    fail "fault $name does not build, see $dir/build.log"
    continue
  fi
  run "$simulator" "$dir" "$dir/run.log"
  if passed "$bench" "$dir/run.log"; then
    fail "fault $name was not caught by $bench"
  elif ! grep -Eq "FAIL ($expected):" "$dir/run.log"; then
    fail "fault $name failed $bench but not with $expected, see $dir/run.log"
  else
    echo "pass  fault $name caught by $bench ($expected)"
  fi
done 3< "$unit/mutants.tsv"

if [ $failures -ne 0 ]; then
  echo "phy smoke: $failures check(s) failed"
  exit 1
fi
echo "phy smoke: all checks as expected"
