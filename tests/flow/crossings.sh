#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/crossings
work=$root/build/crossings/tests
report=$root/scripts/crossing_report.py
misses=0
cd "$root"

build() {
  local name=$1; shift
  mkdir -p "$work/$name"
  yosys -q -l "$work/$name/yosys.log" -p "
    read_slang $(yosys-config --datdir)/ecp5/cells_bb.v $cases/crossing_case.sv rtl/common/sync_bit.sv \
      rtl/common/reset_sync.sv rtl/common/handshake_cdc.sv rtl/common/ram_sdp.sv \
      --top crossing_case $* -D SYNTHESIS
    synth_ecp5 -nowidelut -top crossing_case -json $work/$name/netlist.json" &&
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$work/$name/netlist.json" \
    --lpf "$cases/crossing_case.lpf" --placer static --router router2 --seed 1 \
    --write "$work/$name/routed.json" --log "$work/$name/nextpnr.log" > /dev/null 2>&1
}

# the report must fail with the message given, or pass when it is empty
expect() {
  local name=$1 run=$2 message=$3; shift 3
  python3 "$report" "$run" --lpf "$cases/crossing_case.lpf" --out "$work/$name" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ -z "$message" ]; then
    if [ $status -eq 0 ]; then echo "ok   $name passes"
    else echo "MISS $name fails"; misses=$((misses + 1)); fi
  elif [ $status -ne 0 ] && grep -q -- "$message" "$work/$name.log"; then
    echo "ok   $name fails: $message"
  else
    echo "MISS $name does not fail with: $message"; misses=$((misses + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work"
for design in "good" "skew -G SKEW_LUTS=40 -G MERGE=1" "stray -G STRAY=1"; do
  set -- $design
  if ! build "$@"; then
    echo "MISS $1 does not build"; misses=$((misses + 1))
  fi
done

good=$cases/clocking_good.rst
expect good "$work/good" "" --clocking "$good"

# bad designs
expect skew "$work/skew" "bit skew .* bound 13.33 ns" --clocking "$good"
expect merged_bit "$work/skew" "is fed by 2 registers" --clocking "$good"
expect unlisted "$work/stray" "in no row of the clocking table" --clocking "$good"
expect own_clock "$work/stray" "see no other clock" --clocking "$good"
expect stray_ram "$work/stray" "is no deskew FIFO" --clocking "$good"

# bad clocking references
expect no_crossings "$work/good" 'no section "Crossings"' --clocking "$cases/clocking_no_crossings.rst"
expect empty_row "$work/good" "no crossing found" --clocking "$cases/clocking_empty_row.rst"
expect bad_bound "$work/good" "is not understood" --clocking "$cases/clocking_bad_bound.rst"
expect bad_pair "$work/good" "not two clocks" --clocking "$cases/clocking_bad_pair.rst"
expect slow_data "$work/good" "data delay .* bound 0.67 ns" --clocking "$cases/clocking_fast_rx.rst"
expect wide "$work/good" "3 data bits cross, the row states 4" --clocking "$cases/clocking_wide.rst"

# variants of the good reference
sed -e 's/bit skew below one clk_core period/data held, below one clk_core period/' \
  -e 's/data held, below one clk_rx period/bit skew below one clk_rx period/' "$good" > "$work/swapped.rst"
expect swapped_data "$work/good" "no handshake data found" --clocking "$work/swapped.rst"
expect swapped_skew "$work/good" "no bus found to measure" --clocking "$work/swapped.rst"
sed 's/below one clk_core period/below one clk_fast period/' "$good" > "$work/unknown_clock.rst"
expect unknown_clock "$work/good" "clk_fast is not in the Clocks table" --clocking "$work/unknown_clock.rst"
sed 's/75 MHz/75 kHz/' "$good" > "$work/no_mhz.rst"
expect no_mhz "$work/good" "has no frequency in MHz" --clocking "$work/no_mhz.rst"
sed 's/clk_rx\[p\], clk_core   Gray/clk_rx[p], clk_core  Gray/' "$good" > "$work/ragged.rst"
expect ragged "$work/good" "text between table columns" --clocking "$work/ragged.rst"

# routed figures of the good run without the clock trees, from the crossing
# paths themselves: the skew of the pointer bus and the latest handshake data
sdf=$work/good/routed.sdf
read -r skew data < <(python3 - "$work/good/routed.json" "$sdf" <<'PYTHON'
import sys
sys.path.insert(0, 'scripts')
import crossing_report as report
design = report.Design(sys.argv[1])
arrivals = {}
data = 0.0
for path in report.Crossings(design, report.Timing(sys.argv[2])).find():
    entry, bus = report.classify(path, design)
    if entry is None:
        continue
    if entry.role == 'pointer':
        latest, earliest = arrivals.get(bus, (path.arrival, path.earliest))
        arrivals[bus] = (max(latest, path.arrival), min(earliest, path.earliest))
    elif entry.role == 'data':
        data = max(data, path.arrival + path.setup)
print('%.4f %.4f' % (max(latest - earliest for latest, earliest in arrivals.values()), data))
PYTHON
)

# the clock trees add 1 ns to each figure, so a bound 0.5 ns above the routed
# figure fails and one 1.2 ns above passes
bounded() {
  local name=$1 core=$2 rx=$3
  sed -e "s/^clk_core     pin A2       75 MHz/clk_core     pin A2       $(python3 -c "print('%.4f' % (1000 / ($core)))") MHz/" \
    -e "s/^clk_rx\[p\]    pin B4, A4   150 MHz/clk_rx[p]    pin B4, A4   $(python3 -c "print('%.4f' % (1000 / ($rx)))") MHz/" \
    "$good" > "$work/$name.rst"
  if grep -qE ' (75|150) MHz$' "$work/$name.rst"; then
    echo "MISS $name: the clocks of $good were not replaced"; misses=$((misses + 1))
  fi
}
if [ -z "${skew:-}" ] || [ -z "${data:-}" ]; then
  echo "MISS no routed figures from the good run"; misses=$((misses + 1))
else
  bounded tree_skew "$skew + 0.5" "$data + 1.2"
  expect tree_skew "$work/good" "bit skew .* bound" --clocking "$work/tree_skew.rst" --sdf "$sdf"
  bounded tree_data "$skew + 1.2" "$data + 0.5"
  expect tree_data "$work/good" "data delay .* bound" --clocking "$work/tree_data.rst" --sdf "$sdf"
  bounded tree_margin "$skew + 1.2" "$data + 1.2"
  expect tree_margin "$work/good" "" --clocking "$work/tree_margin.rst" --sdf "$sdf"
fi

# budgets without the figure of the clock trees
budgets=$root/doc/budgets.rst
expect no_tree_model "$work/good" 'no section "Clock tree model"' --clocking "$good" --sdf "$sdf" \
  --budgets "$root/tests/cases/hold/budgets_no_tree.rst"
sed '/^device  /d' "$budgets" > "$work/no_device_row.rst"
expect no_device_row "$work/good" 'no row "device"' --clocking "$good" --sdf "$sdf" --budgets "$work/no_device_row.rst"
sed -E 's/^(device .* [0-9]+) \(a\)$/\1/' "$budgets" > "$work/unmarked_device.rst"
expect unmarked_device "$work/good" "clock tree row .* is not understood" --clocking "$good" --sdf "$sdf" \
  --budgets "$work/unmarked_device.rst"

# SDF lines that the reader does not know or that do not fit the routed design
sed '12a\        (PATHPULSE a/b (1:1:1))' "$sdf" > "$work/garbled.sdf"
expect garbled_sdf "$work/good" "line not understood" --clocking "$good" --sdf "$work/garbled.sdf"
sed '/TIMESCALE/d' "$sdf" > "$work/no_timescale.sdf"
expect no_timescale "$work/good" "no TIMESCALE 1ps" --clocking "$good" --sdf "$work/no_timescale.sdf"
sed '0,/(INSTANCE g_port/s//(INSTANCE h_port/' "$sdf" > "$work/foreign.sdf"
expect foreign_sdf "$work/good" "is not in the routed design" --clocking "$good" --sdf "$work/foreign.sdf"
grep -v 'INTERCONNECT .*write_sync\.stage' "$sdf" > "$work/missing_arc.sdf"
expect missing_arc "$work/good" "no SDF delay" --clocking "$good" --sdf "$work/missing_arc.sdf"

# a copy of the good run with its log or its routed design changed by the command given
variant() {
  local name=$1; shift
  mkdir -p "$work/$name"
  cp "$work/good/routed.json" "$work/good/nextpnr.log" "$work/$name/"
  "$@"
}

variant wrong_log sed -i -E '/Routing complete/,$ s/(Max delay .*clk_rx\[0\].*-> .*: )[0-9.]+ ns/\19.99 ns/' \
  "$work/wrong_log/nextpnr.log"
expect wrong_log "$work/wrong_log" "in the nextpnr log and" --clocking "$good"
variant lost_log sed -i '/Routing complete/,$ {/Max delay .*clk_rx\[0\].*-> .*clk_core/d}' \
  "$work/lost_log/nextpnr.log"
expect lost_log "$work/lost_log" "has no maximum for" --clocking "$good"
variant extra_log sed -i '$a Info: Max delay posedge $glbnet$clk_core -> posedge $glbnet$clk_rx[1]: 1.00 ns' \
  "$work/extra_log/nextpnr.log"
expect extra_log "$work/extra_log" "no crossing was found there" --clocking "$good"
variant unfinished_log sed -i '/Routing complete/,$d' "$work/unfinished_log/nextpnr.log"
expect unfinished_log "$work/unfinished_log" "no completed routing" --clocking "$good"

edit_design() {
  python3 - "$1" "$2" <<'PYTHON'
import json, sys
path, change = sys.argv[1], sys.argv[2]
design = json.load(open(path))
top = next(iter(design['modules'].values()))
if change == 'unrouted':
    name = next(name for name in sorted(top['netnames']) if name.endswith('deskew.write_gray[3]'))
    del top['netnames'][name]['attributes']['ROUTING']
elif change == 'placed':
    top['settings']['route'] = '0'
elif change == 'device':
    top['settings']['arch.type'] = 'unknown'
json.dump(design, open(path, 'w'))
PYTHON
}

# a pointer net stripped of its routing, which nextpnr would time by estimate
variant unrouted edit_design "$work/unrouted/routed.json" unrouted
expect unrouted "$work/unrouted" "has no routing" --clocking "$good"
variant placed edit_design "$work/placed/routed.json" placed
expect placed "$work/placed" "the design is not routed" --clocking "$good"
variant no_device edit_design "$work/no_device/routed.json" device
expect no_device "$work/no_device" "no device settings" --clocking "$good"

[ "$misses" -eq 0 ] && echo "crossings: all expectations met"
[ "$misses" -eq 0 ]
