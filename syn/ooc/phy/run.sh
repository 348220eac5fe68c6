#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/phy/ooc
mkdir -p "$out"
cd "$root" || exit 1

sources="rtl/common/router_pkg.sv rtl/common/code8b10b_pkg.sv rtl/common/dec8b10b.sv \
  rtl/common/dec8b10b_reg.sv rtl/common/enc8b10b.sv rtl/common/enc8b10b_reg.sv \
  rtl/common/async_fifo_lut.sv rtl/common/gray_counter.sv rtl/common/gray_to_binary.sv \
  rtl/common/handshake_cdc.sv rtl/common/reset_sync.sv rtl/common/reset_leaf.sv rtl/common/sync_bit.sv \
  rtl/phy/lane_init.sv rtl/phy/lane_rx_fabric.sv rtl/phy/lane_rx.sv rtl/phy/lane_tx_fabric.sv \
  rtl/phy/lane_tx.sv rtl/phy/lane_phy.sv"

# synthesis
set -e
yosys -q -l "$out/rx_synth.log" -p "read_slang $sources --top lane_rx_fabric;
  synth_ecp5 -top lane_rx_fabric -nowidelut -json $out/rx.json; tee -o $out/rx_stat.txt stat"
yosys -q -l "$out/tx_synth.log" -p "read_slang $sources --top lane_tx_fabric;
  synth_ecp5 -top lane_tx_fabric -nowidelut -json $out/tx.json; tee -o $out/tx_stat.txt stat"
yosys -q -l "$out/init_synth.log" -p "read_slang $sources --top lane_init;
  synth_ecp5 -top lane_init -nowidelut -json $out/init.json; tee -o $out/init_stat.txt stat"
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/lane_synth.log" -p "read_slang $sources -v $primitives --top lane_phy;
  synth_ecp5 -top lane_phy -nowidelut -json $out/lane.json; tee -o $out/lane_stat.txt stat"

set +e

# place and route, two seeds side by side
rm -f "$out"/*_seed?.json
status=0
for part in rx tx init; do
  for seed in 1 2; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
      --json "$out/$part.json" --sdc "$here/$part.sdc" --seed $seed \
      --report "$out/${part}_seed$seed.json" -l "$out/${part}_seed$seed.log" -q &
  done
  wait -n || status=1
  wait -n || status=1
done

# routed figures from the reports
python3 - "$out" <<'SUMMARY'
import json, sys
missing = False
for part in ("rx", "tx", "init"):
    for seed in (1, 2):
        try:
            report = json.load(open(f"{sys.argv[1]}/{part}_seed{seed}.json"))
        except (OSError, ValueError):
            print(f"{part} seed {seed}: no report")
            missing = True
            continue
        clocks = ", ".join(f"{name} {fmax['achieved']:.1f}/{fmax['constraint']:.0f} MHz"
                           for name, fmax in sorted(report["fmax"].items()))
        used = report["utilization"]
        print(f"{part} seed {seed}: {clocks}; COMB {used['TRELLIS_COMB']['used']}, "
              f"FF {used['TRELLIS_FF']['used']}")
sys.exit(1 if missing else 0)
SUMMARY
[ $? -eq 0 ] || status=1

# one whole lane, synthesis only, since the I/O primitives need pins
grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4" "$out/lane_stat.txt"
exit $status
