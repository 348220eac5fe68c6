#!/bin/bash
set -euo pipefail
seed=${1:-1}

# Settings that decide the image, with the committed flow's values. For
# exploratory runs, PNR_FLOORPLAN names another region script or none,
# PNR_REGIONS picks another box set of syn/floorplan.py, PNR_PLACER another
# placer, PNR_RIPUP_LIMIT another rip-up limit and PNR_RIPUP_DIVERGE another
# bound on the overused wires of a diverging rip-up. "--settings" prints them,
# for the stage hash and for the checks that refuse any other image.
pack_only=${PNR_PACK_ONLY:-0}
floorplan=${PNR_FLOORPLAN:-syn/floorplan.py}
regions=${PNR_REGIONS:-ffgutter4}
placer=${PNR_PLACER:-static}
ripup_limit=${PNR_RIPUP_LIMIT:-300}
ripup_diverge=${PNR_RIPUP_DIVERGE:-500}
settings="PNR_PACK_ONLY=$pack_only PNR_FLOORPLAN=$floorplan PNR_REGIONS=$regions PNR_PLACER=$placer PNR_RIPUP_LIMIT=$ripup_limit PNR_RIPUP_DIVERGE=$ripup_diverge"
if [ "$seed" = --settings ]; then
  echo "$settings"
  exit 0
fi

# every result of an earlier run goes first, the stage's stamp too, so that
# no earlier image can stand for this one
out=${PNR_OUT:-build/pnr/seed$seed}
json=${PNR_JSON:-build/synth/router.json}
mkdir -p "$out"
rm -f "$out/stamp" "$out/ok" "$out/settings.txt" "$out/summary.txt" "$out/placement.png" "$out/nextpnr.out" \
  "$out/router.config" "$out/router.bit" "$out/packed.json" "$out/routed.json" "$out/report.json" \
  "$out/nextpnr.log" "$out/nextpnr.ripup.log" "$out/ripup_stopped" "$out/route_diverged"
echo "$settings" > "$out/settings.txt"

# PNR_PACK_ONLY=1 stops after packing. nextpnr aborts when asked for a
# configuration of unplaced cells, so the packed run writes none.
if [ "$pack_only" = 1 ]; then
  stage=(--pack-only)
  netlist=packed.json
else
  stage=(--textcfg "$out/router.config")
  netlist=routed.json
fi

# Timing-driven rip-up does not stop while timing fails, so a seed that
# cannot meet timing never finishes. After PNR_RIPUP_LIMIT router iterations
# the run is stopped and the seed routed again without rip-up, which gives
# the same placement and a finished report. A rip-up that diverges, with more
# than PNR_RIPUP_DIVERGE overused wires after router iteration 40, is
# stopped the same way: on ad04aa2 the seeds that converged or ran their 300
# iterations with a handful of overused wires had at most 102 after
# iteration 40, while the two that diverged rose past 5,000 at one to two
# minutes an iteration, and would have taken hours more to reach the limit.
# Routing without rip-up can diverge on the same placements. It is stopped by
# the same bound, and the seed then has no routed image and fails.
options=(--85k --package CABGA554 --speed 8
  --json "$json"
  --lpf constraints/pins.lpf
  --placer "$placer"
  --router router2
  --seed "$seed"
  "${stage[@]}"
  --report "$out/report.json"
  --write "$out/$netlist"
  --log "$out/nextpnr.log")

# the region script runs before placement and reads its box set from PNR_REGIONS
export PNR_REGIONS=$regions
if [ "$pack_only" != 1 ] && [ "$floorplan" != none ]; then
  if [ ! -f "$floorplan" ]; then
    echo "pnr: no region script $floorplan"
    exit 1
  fi
  options+=(--pre-place "$floorplan")
fi

# watch ROUTER LIMIT FILE: stops the router after LIMIT iterations, or once
# it diverges, and says why in FILE
watch() {
  local router=$1 limit=$2 file=$3 what=$4 iterations overused
  while kill -0 "$router" 2> /dev/null; do
    sleep 10
    # the static placer prints iter= lines too; router lines also give wires=
    iterations=$(grep -cE ' iter=[0-9]+ wires=' "$out/nextpnr.log" 2> /dev/null || true)
    overused=$(grep -oE ' iter=[0-9]+ wires=[0-9]+ overused=[0-9]+' "$out/nextpnr.log" 2> /dev/null | tail -1 |
               sed -E 's/.*overused=//' || true)
    if [ "${iterations:-0}" -gt "$limit" ]; then
      kill "$router" 2> /dev/null || true
      echo "pnr: timing-driven rip-up stopped after $limit router iterations" | tee "$out/$file"
      return
    elif [ "${iterations:-0}" -gt 40 ] && [ "${overused:-0}" -gt "$ripup_diverge" ]; then
      kill "$router" 2> /dev/null || true
      echo "pnr: $what stopped, diverged: $overused overused wires at router iteration $iterations" | tee "$out/$file"
      return
    fi
  done
}

nextpnr-ecp5 "${options[@]}" --tmg-ripup > "$out/nextpnr.out" 2>&1 &
router=$!
watch "$router" "$ripup_limit" ripup_stopped "timing-driven rip-up"
status=0
wait "$router" || status=$?
if [ -f "$out/ripup_stopped" ]; then
  status=0
  mv "$out/nextpnr.log" "$out/nextpnr.ripup.log"
  nextpnr-ecp5 "${options[@]}" > "$out/nextpnr.out" 2>&1 &
  router=$!
  watch "$router" 1000000 route_diverged "routing without rip-up"
  wait "$router" || status=$?
  if [ -f "$out/route_diverged" ]; then
    cat "$out/nextpnr.out"
    echo "pnr: no routed image"
    exit 1
  fi
fi
cat "$out/nextpnr.out"

# the region script prints one line per box; without them the boxes were not set
if [ "$pack_only" != 1 ] && [ "$floorplan" != none ] && ! grep -q '^floorplan: region' "$out/nextpnr.out"; then
  echo "pnr: the region script $floorplan left no record in $out/nextpnr.out"
  exit 1
fi

# a routed seed that misses timing still gets its figures reported
if [ "$status" -ne 0 ]; then
  if [ "$pack_only" != 1 ] && grep -q "Routing complete" "$out/nextpnr.log"; then
    python3 scripts/pnr_report.py "$out" || true
  fi
  exit "$status"
fi

# a packed run hands ecppack a configuration naming the device alone
if [ "$pack_only" = 1 ]; then
  echo ".device LFE5U-85F" > "$out/router.config"
fi
ecppack --compress "$out/router.config" "$out/router.bit"

if [ "$pack_only" = 1 ]; then
  exit 0
fi
python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png"
python3 scripts/pnr_report.py "$out"
