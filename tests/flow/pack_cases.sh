#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-build}
netlist=$root/$build/synth/router.json
work=$root/$build/pack_cases
cd "$root"

if [ ! -f "$netlist" ]; then
  echo "MISS no synthesized netlist at $netlist"
  exit 1
fi
rm -rf "$work"

# a variant of syn/pnr.sh, packed on the netlist, must fail with the message given
expect() {
  local name=$1 message=$2 edit=$3
  local tree=$work/$name
  mkdir -p "$tree/syn" "$tree/constraints" "$tree/scripts"
  cp constraints/pins.lpf "$tree/constraints/"
  cp scripts/check_flow.py scripts/pnr_settings.py "$tree/scripts/"
  sed "$edit" syn/pnr.sh > "$tree/syn/pnr.sh"
  if cmp -s syn/pnr.sh "$tree/syn/pnr.sh"; then
    echo "MISS $name: the edit changes nothing" > "$tree.verdict"
    return
  fi
  ( cd "$tree" &&
    PNR_PACK_ONLY=1 PNR_OUT=out PNR_JSON="$netlist" bash syn/pnr.sh 1 &&
    python3 scripts/check_flow.py --pack out ) > "$tree.log" 2>&1
  if [ $? -ne 0 ] && grep -q -- "$message" "$tree.log"; then
    echo "ok   $name fails: $message" > "$tree.verdict"
  else
    echo "MISS $name does not fail with: $message (log $tree.log)" > "$tree.verdict"
  fi
}

expect slow_grade "setting arch.speed is '6'" 's/--speed 8/--speed 6/'
expect pack_without_config "Failed to open input file" 's|ecppack --compress "$out/router.config"|ecppack|'
expect uncompressed "frames are not written compressed" 's/ecppack --compress/ecppack/'

cat "$work"/*.verdict
if grep -q '^MISS' "$work"/*.verdict; then
  exit 1
fi
echo "pack cases: all expectations met"
