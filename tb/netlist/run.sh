#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/netlist
mkdir -p "$out"
cd "$root"

fail() {
  echo "FAIL netlist: $*"
  exit 1
}

rtl=$(make -s --no-print-directory print-rtl)
cells=$(yosys-config --datdir)/ecp5
[ -n "$rtl" ] && [ -f "$cells/common_sim.vh" ] && [ -f "$cells/ccu2c_sim.vh" ] || fail "no RTL list or no Yosys cell models"

# block RAM model alone, then with each planted fault, which must fail
model_test() {
  local name=$1 model=$2
  rm -rf "$out/dp16kd_$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dp16kd_tb \
    -Mdir "$out/dp16kd_$name" "$model" tb/netlist/dp16kd_tb.sv > "$out/dp16kd_$name.build.log" 2>&1 || return 2
  timeout 300 "$out/dp16kd_$name/Vdp16kd_tb" > "$out/dp16kd_$name.log" 2>&1
  grep -q '^PASS dp16kd' "$out/dp16kd_$name.log" && return 0
  grep -q '^FAIL dp16kd' "$out/dp16kd_$name.log" && return 1
  return 2
}

model_test model tb/netlist/DP16KD.sv || fail "block RAM model test, see $out/dp16kd_model.log"
grep '^PASS dp16kd' "$out/dp16kd_model.log"

# fields split by @: name, original text, faulty text
faults=(
  "enables_ignored@if (write_bytes[b]) memory@if (1'b1) memory"
  "halves_swapped@if (WIDTH == 36) {dob, doa_read} <= read_word;@if (WIDTH == 36) {doa_read, dob} <= read_word;"
  "narrow_address@9:       return address[13:3];@9:       return address[12:2];"
)
for fault in "${faults[@]}"; do
  IFS='@' read -r name original faulty <<< "$fault"
  python3 -c '
import sys
source, target, original, faulty = sys.argv[1:5]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(original, faulty))
' tb/netlist/DP16KD.sv "$out/DP16KD_$name.sv" "$original" "$faulty" || fail "fault $name, text not found once"
  model_test "$name" "$out/DP16KD_$name.sv"
  [ $? -eq 1 ] || fail "fault $name in the block RAM model not caught"
  echo "fault $name in the block RAM model caught: $(grep '^FAIL dp16kd' "$out/dp16kd_$name.log")"
done

# synthesis as in CI, kept while its inputs are unchanged
scripts/stage.sh "$out/synth" $rtl syn/synth.sh -- bash syn/synth.sh "$out/synth" $rtl ||
  fail "synthesis"

# the netlist under its own name, so that the view in tb/netlist can stand in
# for router_top
yosys -q -p "read_json $out/synth/router.json; rename router_top router_netlist;
  write_verilog -noattr $out/router_netlist.v" || fail "netlist not written"

# Yosys cell models, except cells_sim.v itself, whose DP16KD is a black box
printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$out/cells.v"

# The flattened netlist turns into about 270 MB of C++. Its model is compiled
# at -O2 in about 200 files side by side instead of a few large ones, and the
# code that runs once (constructors, initial settling) at -O0. At -O0
# throughout the simulation ran at about 180 ns/s, against about 1,000 ns/s.
start=$(date +%s)
RTL_FILES="$out/router_netlist.v tb/netlist/router_view.sv tb/netlist/DP16KD.sv $out/cells.v $(ls sim/primitives/*.sv | xargs)" \
TB_BUILD=$out/tb TB_CXX_OPT= \
TB_DEFINES="-I$cells +define+TB_NETLIST --build-jobs 6 --output-groups 0 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2" \
  bash tb/top/build.sh || fail "testbench does not build"
echo "netlist testbench built in $(( $(date +%s) - start )) s"

# the planted fault first, which must fail the ID read within 60 us
timeout 3600 "$out/tb/obj/tb_sim" +scenario=smoke +netlist_fault=miso +limit_us=60 > "$out/smoke_fault.log" 2>&1
if grep -q '^FAIL id: ' "$out/smoke_fault.log" && ! grep -q '^PASS smoke:' "$out/smoke_fault.log"; then
  echo "planted fault caught: $(grep '^FAIL id: ' "$out/smoke_fault.log")"
else
  fail "the planted SPI output fault was not caught, see $out/smoke_fault.log"
fi

TB_BUILD=$out/tb TB_WALL_LIMIT=${NETLIST_WALL_LIMIT:-28800} bash tb/top/run.sh smoke
