#!/bin/bash
# self-test unit testbench: build, cases, negative checks (--negative runs only those)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

rtl=${SELFTEST_RTL:-rtl/selftest}
build=build/selftest_test/$(echo "$rtl" | tr '/' '_')
bench=tests/unit/selftest
seed=${SELFTEST_SEED:-1}
jobs=2
only_negative=no
[ "${1:-}" = --negative ] && only_negative=yes

if [ ! -f "$rtl/selftest_port.sv" ]; then
  echo "FAIL selftest: $rtl/selftest_port.sv does not exist"
  echo "selftest: 0 passed, 1 failed"
  exit 1
fi
for tool in verilator g++ make timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL selftest: $tool not found"
    echo "selftest: 0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.status
packages=$(ls rtl/common/*_pkg.sv 2> /dev/null)
if ! verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -CFLAGS "-O2 -std=c++17" \
    --top-module selftest_port -Mdir "$build/obj" -y rtl/common -y "$rtl" \
    $packages "$rtl"/*.sv \
    $bench/selftest_bench.cpp $bench/selftest_tb.cpp -o selftest_tb > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "FAIL selftest: $rtl does not build with the testbench (log in $build/build.log)"
  echo "selftest: 0 passed, 1 failed"
  exit 1
fi
binary=$build/obj/selftest_tb

run() {
  local log=$1
  shift
  timeout 600 "$binary" "$@" > "$log" 2>&1
  echo $? > "$log.status"
}

# each case once, and the random cases on more seeds
runs=()
if [ $only_negative = no ]; then
  names=$("$binary" --list) || { echo "FAIL selftest: the testbench cannot list its cases"; exit 1; }
  for name in $names; do runs+=("$name $seed"); done
  runs+=("mix $((seed + 1))" "mix $((seed + 2))" "room_pass $((seed + 1))")
fi
for entry in "${runs[@]}"; do
  set -- $entry
  run "$build/$1_$2.log" --case "$1" --seed "$2" &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do sleep 0.2; done
done

# Every check must fail when the model's expectation is wrong. The case must
# fail with the named check, and must not fail with it without the break.
negatives="
xbar_late        gen_xbar_mix     passthrough
prbs_taps        gen_basic        payload
prbs_shifted     gen_basic        payload
recurrence_taps  gen_basic        model
recurrence_taps  gen_basic        payload
pad_high         gen_lengths      payload
tag_start        gen_basic        header
length_zero      gen_lengths      header
length_clip      gen_lengths      header
vc_shift         gen_vc_restart   vc
packet_longer    gen_basic        last
slot_blind       gen_xbar_full    stall
slot_blind       gen_xbar_full    start
room_capacity    gen_room_exact   room
room_extra       gen_room_exact   start
off_early        gen_off_mid      unexpected
hold_room        gen_tag_wrap     timeout
reset_long       reset_gen        reset
no_tag_error     chk_gap          errors
double_error     chk_corrupt      errors
compare_padding  chk_padding      errors
all_vcs          chk_ignore       packets
skip_first       chk_basic        packets
no_late_load     chk_short        errors
load_compared    chk_short        errors
move_keeps       chk_move         errors
packet_at_header chk_basic        packets
b2b_gap          chk_back_to_back b2b
skip_last_word   chk_back_to_back errors
late_vc          chk_back_to_back packets
busy_packet_only gen_busy         busy
busy_prompt      gen_busy         busy
busy_gap         gen_busy         busy
pass_all         room_pass        roompass
pass_unregistered room_pass       roompass
pay_last         room_mixed       roompass
room_twice       room_pass        roomview
room_short       room_pass        roomsum
no_crossbar      room_pass        coverage
short_only       gen_busy         coverage
xbar_on_generator room_mixed      bench
idle_count       room_pass        roomidle
"
declare -A clean_started
while read -r mode name check; do
  [ -z "$mode" ] && continue
  if [ -z "${clean_started[$name]:-}" ]; then
    clean_started[$name]=yes
    run "$build/clean_$name.log" --case "$name" --seed 3 &
  fi
  run "$build/negative_${mode}_$check.log" --case "$name" --seed 3 --break "$mode" &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do sleep 0.2; done
done <<< "$negatives"
wait

passed=0
failed=0
for entry in "${runs[@]}"; do
  set -- $entry
  log=$build/$1_$2.log
  status=$(cat "$log.status")
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  if [ "$status" = 0 ] && [ "${verdict:0:4}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -z "$verdict" ] && verdict="FAIL $1: no verdict (exit $status, log in $log)"
  fi
  echo "$verdict (seed $2)"
  grep -E '^  (error|note)' "$log" | head -12
done

while read -r mode name check; do
  [ -z "$mode" ] && continue
  clean=$build/clean_$name.log
  log=$build/negative_${mode}_$check.log
  status=$(cat "$log.status")
  if grep -q "\[$check\]" "$clean"; then
    echo "FAIL negative $mode: inconclusive, $name fails with [$check] without the break (log $clean)"
    failed=$((failed + 1))
  elif [ "$status" = 1 ] && grep -q "^FAIL " "$log" && grep -q "\[$check\]" "$log"; then
    echo "PASS negative $mode: $name fails with [$check]"
    passed=$((passed + 1))
  else
    echo "FAIL negative $mode: $name did not fail with [$check] (exit $status, log $log)"
    failed=$((failed + 1))
  fi
done <<< "$negatives"

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
