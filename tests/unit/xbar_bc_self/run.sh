#!/usr/bin/env bash
# broadcast path self-check: order, counts, drops, quiesce, on the design and
# on two mutants that each check must catch
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${XBAR_BC_SELF_BUILD:-$root/build/xbar/bc_self}
tb=$root/tests/unit/xbar_bc_self/tb_broadcast.sv
failed=0
mkdir -p "$build"

run() {
  local dir=$1 rtl=$2
  mkdir -p "$dir"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY \
    --timescale 1ns/1ps --top-module tb_broadcast -Mdir "$dir/obj" "$rtl"/*.sv "$tb" > "$dir/verilator.log" 2>&1 &&
    timeout 600 "$dir/obj/Vtb_broadcast" +verilator+error+limit+1000 > "$dir/run.log" 2>&1
}

if run "$build/design" "$root/rtl/xbar" && grep -q '^xbar_bc_self: PASS' "$build/design/run.log" &&
    ! grep -q 'Error' "$build/design/run.log"; then
  echo "ok   design"
else
  echo "MISS design (see $build/design/run.log)"
  failed=$((failed + 1))
fi
grep -E '^(latency|load|disabled|stalled|quiesce):' "$build/design/run.log" | sed 's/^/     /'

# mutant name, file, text, replacement, failure expected in the log
mutant() {
  local dir=$build/mutants/$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/xbar/*.sv "$dir/rtl/"
  python3 - "$dir/rtl/$2" "$3" "$4" <<'PY' || { echo "MISS mutant $1: text not found once"; failed=$((failed + 1)); return; }
import sys
path, text, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(1)
open(path, "w").write(source.replace(text, replacement))
PY
  run "$dir" "$dir/rtl"
  # a contract check in the design stops nothing, so its message alone counts
  if grep -qE "$5" "$dir/run.log" && { grep -q 'Error' "$dir/run.log" || ! grep -q '^xbar_bc_self: PASS' "$dir/run.log"; }; then
    echo "ok   mutant $1 fails with '$5'"
  else
    echo "MISS mutant $1: no '$5' failure (see $dir/run.log)"
    failed=$((failed + 1))
  fi
}

mutant room_nine xbar_broadcast.sv \
  "localparam logic [3:0] ROOM_EMPTY = 4'd8;" \
  "localparam logic [3:0] ROOM_EMPTY = 4'd9;" "^ERROR overflow "
mutant quiet_room_nine xbar_broadcast.sv \
  "        room[o] <= quiesced[o] ? ROOM_EMPTY :" \
  "        room[o] <= quiesced[o] ? 4'd9 :" "above 8"

mutant echo_source xbar_broadcast.sv \
  "      target[o]  = !owner[o] && connected_m[o]" \
  "      target[o]  = connected_m[o]" "^ERROR echo "
mutant no_stall xbar_broadcast.sv \
  "settled[o] = !target[o] || !room_zero[o] || !lanes_up_m[o] || expired[o];" \
  "settled[o] = !target[o] || !room_zero[o] || !lanes_up_m[o];" "^ERROR timeout"
mutant quiesce_ignored xbar_broadcast.sv \
  " && !quiesce_m[o] && !quiesced[o];" \
  ";" "^ERROR quiesce "
mutant copy_without_room xbar_broadcast.sv \
  "      copy[o]  = move && target[o] && !room_zero[o];" \
  "      copy[o]  = move && target[o];" "without room"


echo "xbar_bc_self: $failed failed"
[ "$failed" -eq 0 ]
