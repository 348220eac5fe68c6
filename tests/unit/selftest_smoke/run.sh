#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/selftest/smoke
bench=tests/unit/selftest_smoke
rtl=rtl/selftest/selftest_port.sv
mkdir -p "$out"
status=0

pass() {
  echo "PASS $*"
}

fail() {
  echo "FAIL $*"
  status=1
}

for tool in verilator iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# the model runtime is the same for every build, so it is compiled once
if command -v ccache > /dev/null; then
  export OBJCACHE=ccache
  export CCACHE_DIR=$root/$out/ccache
fi

# lint and the synthesis front end
if verilator --lint-only -Wall --top-module selftest_port "$rtl" > "$out/lint.log" 2>&1; then
  pass "verilator lint"
else
  fail "verilator lint (see $out/lint.log)"
fi
if yosys -q -l "$out/slang.log" -p "read_slang $rtl --top selftest_port; hierarchy -check -top selftest_port" \
     > /dev/null 2>&1; then
  pass "yosys read_slang"
else
  fail "yosys read_slang (see $out/slang.log)"
fi

build_verilator() {
  local tree=$1 obj=$2
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module selftest_smoke_tb -Mdir "$obj" -o selftest_smoke -j 2 -CFLAGS -O0 \
    "$tree/$rtl" "$bench/selftest_smoke_tb.sv" > "$obj.log" 2>&1
}

build_icarus() {
  local tree=$1 image=$2
  iverilog -g2012 -s selftest_smoke_tb -o "$image" "$tree/$rtl" "$bench/selftest_smoke_tb.sv" \
    > "$image.log" 2>&1
}

# a run passes only with exit status 0, the PASS line and no ERROR line
clean_run() {
  local log=$1 code=$2
  [ "$code" -eq 0 ] && grep -q '^selftest_smoke: PASS' "$log" && ! grep -q '^ERROR' "$log"
}

# a bad input must end the run with a failure of the named check
caught() {
  local log=$1 code=$2 reason=$3
  [ "$code" -ne 0 ] && grep -q -- "^$reason " "$log" && ! grep -q '^selftest_smoke: PASS' "$log"
}

# the design
if ! build_verilator . "$out/obj"; then
  fail "verilator build (see $out/obj.log)"
  exit 1
fi
timeout 600 "$out/obj/selftest_smoke" > "$out/verilator.log" 2>&1
code=$?
if clean_run "$out/verilator.log" $code; then
  pass "verilator run ($(grep -o '^[0-9]* cycles.*' "$out/verilator.log"))"
else
  fail "verilator run (see $out/verilator.log)"
  grep -m 5 '^ERROR' "$out/verilator.log"
fi

# four-state run, which also sees unknown outputs, beside the bad inputs below
rm -f "$out/icarus.code"
icarus_built=0
if build_icarus . "$out/icarus.vvp"; then
  icarus_built=1
  (timeout 900 vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1; echo $? > "$out/icarus.code") &
  icarus_job=$!
fi

# bad inputs given to the testbench
while read -r name reason; do
  case "$name" in ''|'#'*) continue ;; esac
  log=$out/fault_$name.log
  timeout 600 "$out/obj/selftest_smoke" +fault="$name" > "$log" 2>&1
  code=$?
  if caught "$log" $code "$reason"; then
    pass "bad input $name caught ($reason)"
  else
    fail "bad input $name not caught as '$reason' (exit $code, see $log)"
  fi
done < "$bench/faults.txt"

if [ "$icarus_built" -eq 0 ]; then
  fail "icarus build (see $out/icarus.vvp.log)"
else
  wait "$icarus_job"
  if clean_run "$out/icarus.log" "$(cat "$out/icarus.code" 2> /dev/null || echo 1)"; then
    pass "icarus run"
  else
    fail "icarus run (see $out/icarus.log)"
    grep -m 5 '^ERROR' "$out/icarus.log"
  fi
fi

# planted RTL faults, two at a time
run_mutant() {
  local name=$1 simulator=$2 reason=$3
  local tree=$out/mutant_$name
  local code
  rm -rf "$tree"
  mkdir -p "$tree/rtl"
  cp -r rtl/selftest "$tree/rtl/"
  if ! python3 tests/unit/common/plant_fault.py "$bench/mutants.tsv" "$name" "$tree" > "$tree.plant.log" 2>&1; then
    echo "FAIL planted fault $name does not apply (see $tree.plant.log)" > "$tree.result"
    return
  fi
  if [ "$simulator" = icarus ]; then
    if ! build_icarus "$tree" "$tree/image.vvp"; then
      echo "FAIL planted fault $name does not build (see $tree/image.vvp.log)" > "$tree.result"
      return
    fi
    timeout 900 vvp -n "$tree/image.vvp" > "$tree.log" 2>&1
    code=$?
  else
    if ! build_verilator "$tree" "$tree/obj"; then
      echo "FAIL planted fault $name does not build (see $tree/obj.log)" > "$tree.result"
      return
    fi
    timeout 600 "$tree/obj/selftest_smoke" > "$tree.log" 2>&1
    code=$?
  fi
  if caught "$tree.log" $code "$reason"; then
    echo "PASS planted fault $name caught ($reason)" > "$tree.result"
  else
    echo "FAIL planted fault $name not caught as '$reason' (exit $code, see $tree.log)" > "$tree.result"
  fi
}

names=()
while IFS=$'\t' read -r name testbench simulator file reason text; do
  case "$name" in ''|'#'*) continue ;; esac
  names+=("$name")
  rm -f "$out/mutant_$name.result"
  run_mutant "$name" "$simulator" "$reason" &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
done < "$bench/mutants.tsv"
wait

for name in "${names[@]}"; do
  result=$out/mutant_$name.result
  if [ ! -f "$result" ]; then
    fail "planted fault $name left no result"
  else
    cat "$result"
    grep -q '^PASS' "$result" || status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "selftest_smoke: all checks passed"
else
  echo "selftest_smoke: FAILED"
fi
exit $status
