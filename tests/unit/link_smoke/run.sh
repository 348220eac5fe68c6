#!/bin/bash
# repeat-marked NACK: link_tx and link_rx cases, then each planted fault must fail its case
set -u
cd "$(dirname "$0")/../../.."
out=build/link_smoke
bench=tests/unit/link_smoke
mkdir -p "$out"
failed=0

pass() { echo "pass: $*"; }
miss() { echo "FAIL: $*"; failed=$((failed + 1)); }

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

build() {
  local tree=$1 top=$2 obj=$3 sources
  if [ "$top" = nack_repeat ]; then
    sources="$tree/rtl/link/link_tx.sv"
  else
    sources="$tree/rtl/link/link_rx_vc.sv $tree/rtl/link/link_rx.sv"
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "${top}_tb" -Mdir "$obj" -o "$top" -j 1 -CFLAGS -O1 \
    "$tree/rtl/common/router_pkg.sv" "$tree/rtl/common/ram_sdp.sv" $sources \
    "$bench/${top}_tb.sv" > "$obj.log" 2>&1
}

for top in nack_repeat nack_mark_rx; do
  if ! build . "$top" "$out/$top"; then
    echo "FAIL: $top does not build (see $out/$top.log)"
    exit 1
  fi
done

while read -r top name; do
  log=$out/case_$name.log
  timeout 600 "$out/$top/$top" +case="$name" > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q "^$top: PASS" "$log"; then
    pass "case $name"
  else
    miss "case $name (see $log)"
    grep -m 3 '^ERROR' "$log"
  fi
done <<'CASES'
nack_repeat marked_ignored
nack_repeat marked_obeyed
nack_repeat unmarked_obeyed
nack_repeat mark_sent
nack_mark_rx report_alone
nack_mark_rx report_with_switch
nack_mark_rx mark_received
CASES

# planted faults, one per case
while IFS=$'\t' read -r name top target file reason text replacement; do
  case "$name" in ''|'#'*) continue ;; esac
  tree=$out/mutant_$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl "$tree/"
  if ! python3 tests/unit/common/plant_fault.py "$bench/mutants.tsv" "$name" "$tree" > "$tree.plant.log" 2>&1; then
    miss "planted fault $name does not apply (see $tree.plant.log)"
    continue
  fi
  if ! build "$tree" "$top" "$tree/$top"; then
    miss "planted fault $name does not build (see $tree/$top.log)"
    continue
  fi
  timeout 600 "$tree/$top/$top" +case="$target" > "$tree.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -E "^$reason " "$tree.log"; then
    pass "planted fault $name fails case $target ($(grep -m 1 -E "^$reason " "$tree.log" | cut -c1-100))"
  else
    miss "planted fault $name not caught by case $target as '$reason' (exit $status, see $tree.log)"
  fi
done < "$bench/mutants.tsv"

if [ $failed -ne 0 ]; then
  echo "link_smoke: $failed failed"
  exit 1
fi
echo "link_smoke: all passed"
