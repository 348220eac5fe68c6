#!/usr/bin/env bash
# crossbar smoke test: lint, a four-state reset run, three seeds on the
# design, then every check on a bad input (testbench faults and mutants of a
# copy of the RTL)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${XBAR_SMOKE_BUILD:-$root/build/xbar/smoke}
tb=$root/tests/unit/xbar_smoke/tb_crossbar.sv
passed=0
failed=0
mkdir -p "$build"

ok() {
  echo "ok   $*"
  passed=$((passed + 1))
}

miss() {
  echo "MISS $*"
  failed=$((failed + 1))
}

compile() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY \
    --timescale 1ns/1ps --top-module tb_crossbar -Mdir "$1/obj" "$2"/*.sv "$tb" > "$1/verilator.log" 2>&1
}

# lint and the other simulator
if verilator --lint-only -Wall --top-module crossbar "$root"/rtl/xbar/*.sv > "$build/lint.log" 2>&1; then
  ok "verilator lint"
else
  miss "verilator lint (see $build/lint.log)"
fi

# four-state run in icarus: no unknown output after reset, and the same run
# on a table that is read without its row flags
reset_run() {
  local dir=$1 log=$1/reset.log
  iverilog -g2012 -s tb_reset -o "$dir/reset.vvp" "$dir"/rtl/*.sv "$root/tests/unit/xbar_smoke/tb_reset.sv" > "$log" 2>&1 &&
    timeout 120 vvp -n "$dir/reset.vvp" >> "$log" 2>&1 && grep -q '^xbar_reset: PASS' "$log"
}

mkdir -p "$build/reset/rtl" "$build/reset_unmasked/rtl"
cp "$root"/rtl/xbar/*.sv "$build/reset/rtl/"
if reset_run "$build/reset"; then
  ok "icarus: outputs known after reset"
else
  miss "icarus reset run (see $build/reset/reset.log)"
fi
cp "$root"/rtl/xbar/*.sv "$build/reset_unmasked/rtl/"
sed -i "s/row_written\[address\[3:0\]\] ? bank_data\[r\]\[address\[7:4\]\] : 6'd0;/bank_data[r][address[7:4]];/" \
  "$build/reset_unmasked/rtl/route_table.sv"
if cmp -s "$root/rtl/xbar/route_table.sv" "$build/reset_unmasked/rtl/route_table.sv"; then
  miss "reset check on a bad input: the table mutant did not apply"
elif ! reset_run "$build/reset_unmasked" && grep -q '^ERROR unknown' "$build/reset_unmasked/reset.log"; then
  ok "icarus: a table read without row flags fails the reset check"
else
  miss "reset check passed a table read without row flags (see $build/reset_unmasked/reset.log)"
fi

# the design, three seeds
mkdir -p "$build/design"
if ! compile "$build/design" "$root/rtl/xbar"; then
  miss "testbench does not build (see $build/design/verilator.log)"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
for seed in 1 2 3; do
  log=$build/design/seed$seed.log
  if timeout 600 "$build/design/obj/Vtb_crossbar" +seed=$seed > "$log" 2>&1 && grep -q '^xbar_smoke: PASS' "$log"; then
    ok "seed $seed"
  else
    miss "seed $seed (see $log)"
    grep -m 5 '^ERROR' "$log"
  fi
  grep -E '^(throughput|collisions|lanes-window|port .* quiesced|output .* fullest)' "$log" | sed 's/^/     /'
done

# a bad input must fail with the named check
expect_check() {
  local name=$1 check=$2 log=$3 status=$4
  if [ "$status" -ne 0 ] && grep -q "^ERROR $check " "$log" && ! grep -q '^xbar_smoke: PASS' "$log"; then
    ok "$name fails the $check check"
  else
    miss "$name: exit $status, no '$check' failure (see $log)"
  fi
}

log=$build/design/timeout.log
timeout 600 "$build/design/obj/Vtb_crossbar" +seed=1 +cycles=20000 > "$log" 2>&1
expect_check "a short cycle limit" timeout "$log" $?

log=$build/design/reorder.log
timeout 600 "$build/design/obj/Vtb_crossbar" +seed=1 +fault_reorder +max_errors=5 > "$log" 2>&1
expect_check "a link layer model that swaps two packets" order "$log" $?

log=$build/design/late_heads.log
timeout 600 "$build/design/obj/Vtb_crossbar" +seed=1 +late_heads > "$log" 2>&1
expect_check "a link layer model that shows no head while its VC streams" throughput "$log" $?

# mutants: name, file, text, replacement, check expected to fail
names=()
files=()
texts=()
replacements=()
checks=()
mutant() {
  names+=("$1")
  files+=("$2")
  texts+=("$3")
  replacements+=("$4")
  checks+=("$5")
}

mutant room_overstated xbar_input.sv \
  "assign check_fits    = check_room >= check_words;" \
  "assign check_fits    = check_room + 10'd64 >= check_words;" overflow
mutant room_at_reset xbar_arbiter.sv \
  "localparam logic [9:0] ROOM_EMPTY = 10'd512;" \
  "localparam logic [9:0] ROOM_EMPTY = 10'd520;" overflow
mutant data_bit xbar_switch.sv \
  "({32{select[o][1]}} & word_data[32 +: 32])" \
  "({32{select[o][1]}} & (word_data[32 +: 32] ^ 32'h00010000))" integrity
mutant output_vc xbar_edge.sv \
  "      word_vc_q        <= tag_vc;" \
  "      word_vc_q        <= tag_vc ^ 3'd1;" route
mutant tag_undelayed xbar_arbiter.sv \
  "      tag_port  <= tag_port_early;" \
  "      tag_port  <= {detail_route[2][4:3], detail_route[1][4:3], detail_route[0][4:3]};" route
mutant no_route_count xbar_arbiter.sv \
  "      ev_no_route <= no_route_now;" \
  "      ev_no_route <= '0;" no_route
mutant discard_count xbar_arbiter.sv \
  "        ev_discard[o]      <= discard_backlog[o] != 3'd0;" \
  "        ev_discard[o]      <= 1'b0;" discard
mutant port_state_ignored xbar_input.sv \
  "check_usable && connected[check_port] && check_fits;" \
  "check_usable && check_fits;" disconnected
mutant input_gap xbar_arbiter.sv \
  "          in_busy[p] <= detail_words[p] <= 10'd2 ? 10'd0 : detail_words[p] - 10'd2;" \
  "          in_busy[p] <= detail_words[p] + 10'd7;" throughput
mutant early_grant xbar_arbiter.sv \
  "          in_busy[p] <= detail_words[p] <= 10'd2 ? 10'd0 : detail_words[p] - 10'd2;" \
  "          in_busy[p] <= detail_words[p] <= 10'd3 ? 10'd0 : detail_words[p] - 10'd3;" contract
mutant quiesced_early xbar_arbiter.sv \
  "      quiet[p] = quiesce_m[p] && quiesce_last[p] && active_in[p] == 3'd0 && active_out[p] == 3'd0;" \
  "      quiet[p] = quiesce_m[p] && quiesce_last[p];" quiesce
mutant mask_kept xbar_input.sv \
  "      mask <= (mask & head_valid) | grant_late;" \
  "      mask <= mask | grant_late;" drain
mutant stale_route xbar_input.sv \
  "  assign keep = cached & head_valid & ~grant_late & {8{!table_write}};" \
  "  assign keep = cached & head_valid & ~grant_late;" route
mutant read_bypass xbar_arbiter.sv \
  "    else if (rt_write_q)" \
  "    else if (1'b0)" table
mutant drop_kept xbar_input.sv \
  "!(short_refilled && short_vc == 3'(v))" \
  "1'b1" stale
mutant refill_ignored xbar_input.sv \
  "assign check_refill  = check_refilled || refilled({check_port, check_channel});" \
  "assign check_refill  = 1'b0;" stale
mutant order_fixed xbar_arbiter.sv \
  "          lead <= {winner[p][1:0], winner[p][2]};" \
  "          lead <= lead;" rotation
mutant no_hold xbar_input.sv \
  "      hold <= |uncached_next || lookup_write || fresh_checking;" \
  "      hold <= 1'b0;" rotation

run_mutant() {
  local k=$1
  local name=${names[$k]} file=${files[$k]} check=${checks[$k]}
  local dir=$build/mutants/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/xbar/*.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$file" "${texts[$k]}" "${replacements[$k]}" <<'PY'
import sys
path, text, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{path}: text found {source.count(text)} times")
open(path, "w").write(source.replace(text, replacement))
PY
  then
    echo "MISS mutant $name: text not found once in $file" > "$dir/result"
    return
  fi
  if ! compile "$dir" "$dir/rtl"; then
    echo "MISS mutant $name does not build (see $dir/verilator.log)" > "$dir/result"
    return
  fi
  timeout 600 "$dir/obj/Vtb_crossbar" +seed=1 +max_errors=5 > "$dir/run.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "^ERROR $check " "$dir/run.log"; then
    echo "ok   mutant $name fails the $check check" > "$dir/result"
  else
    echo "MISS mutant $name: exit $status, no '$check' failure (see $dir/run.log)" > "$dir/result"
  fi
}

# two at a time
running=0
for k in "${!names[@]}"; do
  run_mutant "$k" &
  running=$((running + 1))
  if [ "$running" -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

for name in "${names[@]}"; do
  result=$build/mutants/$name/result
  if [ ! -f "$result" ]; then
    miss "mutant $name left no result"
  elif grep -q '^ok' "$result"; then
    cat "$result"
    passed=$((passed + 1))
  else
    cat "$result"
    failed=$((failed + 1))
  fi
done

echo "xbar_smoke: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
