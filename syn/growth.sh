#!/bin/bash
# link layer and crossbar synthesized alone, now and at version 1.0
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
base_commit=${GROWTH_BASE:-e09e391}
out=build/growth
mkdir -p "$out"

rm -rf "$out/base" && mkdir -p "$out/base"
git archive "$base_commit" rtl | tar -x -C "$out/base" || { echo "FAIL: version 1.0 sources ($base_commit) not found"; exit 1; }

synth() {
  local tree=$1 top=$2 stat=$3 sources
  if [ "$top" = link_layer ]; then
    sources="$tree/rtl/common/router_pkg.sv $tree/rtl/common/ram_sdp.sv $(echo $tree/rtl/link/*.sv)"
  else
    sources=$(echo $tree/rtl/xbar/*.sv)
  fi
  yosys -q -l "$stat.log" -p "read_slang $sources --top $top; synth_ecp5 -nowidelut -top $top; tee -q -o $stat stat"
}

failed=0
for top in link_layer crossbar; do
  synth "$out/base" $top "$out/${top}_base.txt" &
  synth "$root" $top "$out/${top}_now.txt" &
done
wait
for top in link_layer crossbar; do
  python3 scripts/growth.py $top "$out/${top}_base.txt" "$out/${top}_now.txt" || failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
