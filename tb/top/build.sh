#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$root/build/tb/top}
partner=$root/tb/partner
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# design sources: RTL_FILES if given, else rtl/files.f, else every file under rtl/ and sim/primitives/, packages first
if [ -n "${RTL_FILES:-}" ]; then
  design=$RTL_FILES
  sources=$RTL_FILES
elif [ -f rtl/files.f ]; then
  design="-f rtl/files.f"
  sources=$(grep -v '^[-+]' rtl/files.f | xargs)
else
  design=$( (find rtl sim/primitives -name '*_pkg.sv' 2>/dev/null | sort
            find rtl sim/primitives \( -name '*.sv' -o -name '*.v' \) ! -name '*_pkg.sv' 2>/dev/null | sort) | xargs)
  sources=$design
fi
if [ -z "$sources" ] || ! grep -qs 'module router_top' $sources; then
  echo "build: module router_top not found in the design sources" >&2
  exit 1
fi

# C++ optimisation of every object; the netlist build clears it and sets
# Verilator's OPT_FAST and OPT_GLOBAL instead
cxx_opt=${TB_CXX_OPT--O2}

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module tb_top -Mdir "$build/obj" -o tb_sim -j 2 \
  -I"$root/tb/top" -CFLAGS "-std=c++17 $cxx_opt -I$partner" \
  ${TB_DEFINES:-} \
  "$partner/partner_pkg.sv" "$partner/partner_port.sv" $design "$root/tb/top/tb_top.sv" \
  "$partner/coding.cpp" "$partner/lane.cpp" "$partner/multilane.cpp" "$partner/link.cpp" \
  "$partner/traffic.cpp" "$partner/partner.cpp" "$partner/dpi.cpp" \
  > "$build/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build: verilator failed (see $build/build.log)" >&2
  exit 1
fi
echo "build: $build/obj/tb_sim"
