#!/bin/bash
# link transmit half and link_layer: lint, the transmit pipeline cases, two ends back to back,
# and the runs that must fail
set -u
cd "$(dirname "$0")/../../.."
out=build/link_tx/smoke
bench=tests/unit/link_tx_smoke
mkdir -p "$out"
failed=0

pass() { echo "pass: $*"; }
miss() { echo "FAIL: $*"; failed=$((failed + 1)); }

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

common="rtl/common/router_pkg.sv rtl/common/ram_sdp.sv"
link="rtl/link/link_rx_vc.sv rtl/link/link_rx.sv rtl/link/link_session.sv rtl/link/link_tx.sv rtl/link/link_layer.sv"

# lint
for top in link_tx link_layer; do
  if verilator --lint-only -Wall --top-module "$top" $common $link > "$out/lint_$top.log" 2>&1; then
    pass "lint of $top"
  else
    miss "lint of $top (see $out/lint_$top.log)"
  fi
done

# build a testbench from a source tree; planted faults build two at a time, one core each
build() {
  local tree=$1 top=$2 obj=$3 jobs=${4:-2} sources
  if [ "$top" = txpipe_cases ]; then
    sources="$tree/rtl/common/router_pkg.sv $tree/rtl/common/ram_sdp.sv $tree/rtl/link/link_tx.sv"
  else
    sources=$(for f in $common $link; do echo "$tree/$f"; done)
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "${top}_tb" -Mdir "$obj" -o "$top" -j "$jobs" -CFLAGS -O1 \
    $sources "$bench/${top}_tb.sv" > "$obj.log" 2>&1
}

# a run passes only with its PASS line and a zero exit
run_ok() {
  local binary=$1 log=$2 name=$3
  shift 3
  timeout 600 "$binary" "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q "^$name: PASS" "$log"
}

for top in txpipe_cases link_pair; do
  if ! build . "$top" "$out/$top"; then
    miss "$top does not build (see $out/$top.log)"
    echo "link_tx_smoke: $failed failed"
    exit 1
  fi
done

# transmit pipeline cases, one run each so that every case is reported
cases="abort_issued_word ack_during_resend no_request_no_resend request_at_abort request_at_sdf_resend
       request_at_sdf_new timer_with_ack switch_with_ack frame_after_edf"
for name in $cases; do
  if run_ok "$out/txpipe_cases/txpipe_cases" "$out/case_$name.log" txpipe_cases +case="$name"; then
    pass "case $name"
  else
    miss "case $name (see $out/case_$name.log)"
    grep -m 3 '^ERROR' "$out/case_$name.log"
  fi
done

# two ends back to back: stalls, a corrupted word, a lost word, a map switch, a one-sided reset
# that clears the other end during a frame
for seed in 1 2 3; do
  log=$out/pair_seed$seed.log
  if run_ok "$out/link_pair/link_pair" "$log" link_pair +seed=$seed; then
    pass "back to back, seed $seed ($(grep -c '^end' "$log") ends: $(grep '^end 1' "$log"); $(grep '^reset of end 1' "$log"))"
  else
    miss "back to back, seed $seed (see $log)"
    grep -m 5 '^ERROR' "$log"
  fi
done

# every check of the back-to-back bench fails on a bad input, and for that reason
while read -r fault check; do
  log=$out/pair_fault_$fault.log
  timeout 600 "$out/link_pair/link_pair" +seed=1 +fault="$fault" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^ERROR $check " "$log"; then
    pass "bad input $fault caught by the $check check"
  else
    miss "bad input $fault not caught by the $check check (exit $status, see $log)"
  fi
done <<'EOF'
payload payload
lost lost
duplicate order
room room
session session
stale session
framing framing
crc crc
code code
scenario scenario
clear scenario
first_cycle scenario
down_idle scenario
kept lost
written_down lost
report report
EOF

# every planted RTL fault fails its case, and for the reason given
run_mutant() {
  local name=$1 top=$2 target=$3 reason=$4 tree=$out/mutant_$1
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl "$tree/"
  if ! python3 tests/unit/common/plant_fault.py "$bench/mutants.tsv" "$name" "$tree" > "$tree.plant.log" 2>&1; then
    echo "FAIL: planted fault $name does not apply (see $tree.plant.log)" > "$tree.result"
    return
  fi
  if ! build "$tree" "$top" "$tree/$top" 1; then
    echo "FAIL: planted fault $name does not build (see $tree/$top.log)" > "$tree.result"
    return
  fi
  if [ "$top" = txpipe_cases ]; then
    timeout 600 "$tree/$top/$top" +case="$target" > "$tree.log" 2>&1
  else
    timeout 600 "$tree/$top/$top" +seed="$target" > "$tree.log" 2>&1
  fi
  local status=$?
  if [ $status -ne 0 ] && grep -q -E "^$reason " "$tree.log"; then
    echo "pass: planted fault $name caught ($reason)" > "$tree.result"
  else
    echo "FAIL: planted fault $name not caught as '$reason' (exit $status, see $tree.log)" > "$tree.result"
  fi
}

names=()
while IFS=$'\t' read -r name top target file reason text replacement; do
  case "$name" in ''|'#'*) continue ;; esac
  # a fault of several rows is planted once, with all of them
  case " ${names[*]} " in *" $name "*) continue ;; esac
  names+=("$name")
  run_mutant "$name" "$top" "$target" "$reason" &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do sleep 1; done
done < "$bench/mutants.tsv"
wait
for name in "${names[@]}"; do
  result=$out/mutant_$name.result
  if [ ! -f "$result" ]; then
    miss "planted fault $name left no result"
  else
    cat "$result"
    grep -q '^FAIL' "$result" && failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "link_tx_smoke: $failed failed"
  exit 1
fi
echo "link_tx_smoke: all passed"
