#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/flow/pnr_stage
tree=$work/tree
seed=$tree/build/pnr/seed1
misses=0

# settings of the calling shell would change every run below
for name in $(compgen -e | grep '^PNR_'); do
  unset "$name"
done

# the Makefile and the flow scripts, with stand-ins for nextpnr and ecppack
# and a netlist that only has to exist
rm -rf "$work"
mkdir -p "$tree/syn" "$tree/scripts" "$tree/constraints" "$tree/bin" "$tree/build/synth"
cp "$root/Makefile" "$tree/"
cp "$root/syn/pnr.sh" "$root/syn/floorplan.py" "$tree/syn/"
cp "$root/scripts/stage.sh" "$root/scripts/pnr_report.py" "$root/scripts/pnr_settings.py" "$tree/scripts/"
cp "$root/constraints/pins.lpf" "$tree/constraints/"
cp "$root/tests/cases/flow/stage/nextpnr-ecp5" "$tree/bin/"
printf '#!/bin/bash\n[ "$1" = --version ] && echo "ecppack stand-in" && exit 0\ntouch "${@: -1}"\n' > "$tree/bin/ecppack"
chmod +x "$tree/bin/ecppack"
: > "$tree/scripts/placement_png.py"
echo "{}" > "$tree/build/synth/router.json"

committed=$(cd "$tree" && bash syn/pnr.sh --settings)
default_regions=$(echo "$committed" | grep -oE 'PNR_REGIONS=[^ ]+' | cut -d= -f2)
other_regions=ffgutter4
[ "$default_regions" = ffgutter4 ] && other_regions=halves_ffgutter4

# make pnr in the tree with the settings given; the synthesis stage is taken
# as made, and the flags of a calling make are dropped, since they can set BUILD
pnr() {
  local name=$1; shift
  ( cd "$tree" && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "$@" PATH="$tree/bin:$PATH" \
      timeout 120 make --no-print-directory -o synth pnr SEED=1 ) > "$work/$name.log" 2>&1
}

verdict() {
  if [ "$1" = ok ]; then
    echo "ok   $2"
  else
    echo "MISS $2 (see $work/$3.log)"; misses=$((misses + 1))
  fi
}

recorded() {
  grep -qxF "settings: $1" "$seed/summary.txt" 2> /dev/null
}

# the committed flow runs, then is kept while nothing changes
if pnr committed && recorded "$committed" && grep -q "committed flow's settings" "$work/committed.log"; then
  verdict ok "committed settings routed and recorded" committed
else
  verdict miss "committed settings not routed or recorded" committed
fi
if pnr kept && grep -q "inputs unchanged, kept" "$work/kept.log"; then
  verdict ok "unchanged stage kept" kept
else
  verdict miss "unchanged stage not kept" kept
fi

# another nextpnr version routes again, and a tool without a version stops the stage
if grep -q "stand-in 1" "$seed/tools.txt" &&
   pnr other_version STAND_IN_VERSION=2 && ! grep -q "kept" "$work/other_version.log" &&
   grep -q "stand-in 2" "$seed/tools.txt" && pnr other_kept STAND_IN_VERSION=2 && grep -q "kept" "$work/other_kept.log"; then
  verdict ok "another tool version routed again and recorded" other_version
else
  verdict miss "another tool version not routed again or not recorded" other_version
fi
if ! pnr no_version STAND_IN_VERSION=none && grep -q "nextpnr-ecp5 gives no version" "$work/no_version.log" &&
   ! grep -q "^run build/pnr/seed1" "$work/no_version.log"; then
  verdict ok "a tool without a version stops the stage" no_version
else
  verdict miss "a tool without a version did not stop the stage" no_version
fi

# each setting that decides the image routes again, is recorded in the
# summary, and is refused as no image of the committed flow
for setting in PNR_REGIONS=$other_regions PNR_PLACER=heap PNR_RIPUP_LIMIT=20 PNR_RIPUP_DIVERGE=1000 PNR_FLOORPLAN=none; do
  name=${setting%%=*}
  expected=$(cd "$tree" && env "$setting" bash syn/pnr.sh --settings)
  if ! pnr "$name" "$setting" && ! grep -q "kept" "$work/$name.log" && recorded "$expected" &&
     grep -q "is not an image of the committed flow: $setting where the committed flow has" "$work/$name.log"; then
    verdict ok "$setting routed again, recorded and refused" "$name"
  else
    verdict miss "$setting not routed again, recorded and refused" "$name"
  fi
done
if pnr again && ! grep -q "kept" "$work/again.log" && recorded "$committed"; then
  verdict ok "committed settings routed again after another run" again
else
  verdict miss "committed settings not routed again after another run" again
fi

# syn/pnr.sh run by hand with another box set into the stage's folder leaves
# no stamp of the earlier run, so the stage routes again
( cd "$tree" && PNR_REGIONS=$other_regions PATH="$tree/bin:$PATH" timeout 120 bash syn/pnr.sh 1 ) \
  > "$work/by_hand.log" 2>&1
if [ ! -e "$seed/stamp" ] && [ ! -e "$seed/ok" ] && recorded "${committed/PNR_REGIONS=$default_regions/PNR_REGIONS=$other_regions}" &&
   pnr after_hand && ! grep -q "kept" "$work/after_hand.log" && recorded "$committed"; then
  verdict ok "a run by hand leaves no stamp and the stage routes again" after_hand
else
  verdict miss "a run by hand left its predecessor's stamp or the stage kept it" after_hand
fi

# a run that stops at once still removes the earlier results
( cd "$tree" && PNR_FLOORPLAN=syn/missing.py PATH="$tree/bin:$PATH" bash syn/pnr.sh 1 ) > "$work/stopped.log" 2>&1
left=$(cd "$seed" && ls stamp ok summary.txt routed.json nextpnr.log 2> /dev/null | xargs)
if grep -q "no region script" "$work/stopped.log" && [ -z "$left" ]; then
  verdict ok "a stopped run leaves no earlier result" stopped
else
  verdict miss "a stopped run left ${left:-its earlier results}" stopped
fi

[ "$misses" -eq 0 ] && echo "pnr stage: all expectations met"
[ "$misses" -eq 0 ]
