#!/bin/bash
set -euo pipefail
seed=${1:-1}
out=${PNR_OUT:-build/pnr/seed$seed}
json=${PNR_JSON:-build/synth/router.json}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" \
  --lpf constraints/pins.lpf \
  --placer static \
  --router router2 \
  --tmg-ripup \
  --seed "$seed" \
  --textcfg "$out/router.config" \
  --report "$out/report.json" \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log"

ecppack --compress "$out/router.config" "$out/router.bit"
python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png"
python3 scripts/pnr_report.py "$out"
