#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/flow
misses=0

mkdir -p "$work"

# the place-and-route stage cases wait on the script's ten-second polls, so
# they run beside the others
bash "$root/tests/flow/pnr_stage.sh" > "$work.pnr_stage.log" 2>&1 &
pnr_stage=$!

# forbidden options
if python3 "$root/scripts/check_flow.py" "$root" > "$work.policy.log" 2>&1; then
  echo "ok   committed flow passes the policy"
else
  echo "MISS committed flow fails the policy"; misses=$((misses + 1))
fi
rm -rf "$work/fabric_eclk" && mkdir -p "$work/fabric_eclk/syn"
cp "$root/syn/synth.sh" "$work/fabric_eclk/syn/"
cp "$root/tests/cases/flow/fabric_eclk-pnr.sh" "$work/fabric_eclk/syn/pnr.sh"
if python3 "$root/scripts/check_flow.py" "$work/fabric_eclk" > "$work.fabric_eclk.log" 2>&1; then
  echo "MISS fabric_eclk-pnr.sh passes the policy"; misses=$((misses + 1))
else
  echo "ok   fabric_eclk-pnr.sh fails the policy"
fi

# synthesis script on a reduced design
if SYNTH_CASE_OUT=build/flow/synth_good bash "$root/tests/flow/synth_case.sh" > "$work.synth_good.log" 2>&1; then
  echo "ok   reduced synthesis passes"
else
  echo "MISS reduced synthesis fails (see $work.synth_good.log)"; misses=$((misses + 1))
fi
tree=$work/wide_luts
rm -rf "$tree" && mkdir -p "$tree/syn" "$tree/tests/flow" "$tree/tests/cases/flow" "$tree/rtl/common" "$tree/scripts"
cp "$root/tests/cases/flow/wide_luts-synth.sh" "$tree/syn/synth.sh"
cp "$root/tests/flow/synth_case.sh" "$tree/tests/flow/"
cp "$root/tests/cases/flow/synth_block.sv" "$tree/tests/cases/flow/"
cp "$root/rtl/common/ram_sdp.sv" "$tree/rtl/common/"
cp "$root/scripts/check_flow.py" "$tree/scripts/"
if bash "$tree/tests/flow/synth_case.sh" > "$work.wide_luts.log" 2>&1; then
  echo "MISS wide_luts-synth.sh passes the reduced synthesis"; misses=$((misses + 1))
elif grep -q "wide LUTs must be off" "$work.wide_luts.log"; then
  echo "ok   wide_luts-synth.sh fails the reduced synthesis"
else
  echo "MISS wide_luts-synth.sh fails for another reason (see $work.wide_luts.log)"; misses=$((misses + 1))
fi

# the size check of broadcast against version 1.0
cases=$root/tests/cases/growth
if python3 "$root/scripts/growth.py" link_layer "$cases/link_layer_base.txt" "$cases/within_limit.txt" > "$work.growth.log" 2>&1; then
  echo "ok   growth passes a unit a tenth larger"
else
  echo "MISS growth fails a unit a tenth larger"; misses=$((misses + 1))
fi
for bad in over_limit extra_block missing; do
  if python3 "$root/scripts/growth.py" link_layer "$cases/link_layer_base.txt" "$cases/$bad.txt" >> "$work.growth.log" 2>&1; then
    echo "MISS growth passes $bad"; misses=$((misses + 1))
  else
    echo "ok   growth fails $bad"
  fi
done

# the place-and-route report refuses a log without completed routing
if python3 "$root/scripts/pnr_report.py" "$root/tests/cases/pnr_report" > "$work.report.log" 2>&1; then
  echo "MISS pnr_report passes a log without routing"; misses=$((misses + 1))
else
  echo "ok   pnr_report fails on a log without routing"
fi

# a rip-up that does not end is stopped and the seed routed again without it
tree=$work/ripup
rm -rf "$tree" && mkdir -p "$tree/syn" "$tree/scripts" "$tree/bin"
cp "$root/syn/pnr.sh" "$tree/syn/"
cp "$root/scripts/pnr_report.py" "$tree/scripts/"
cp "$root/tests/cases/flow/ripup/nextpnr-ecp5" "$tree/bin/"
printf '#!/bin/bash\ntouch "${@: -1}"\n' > "$tree/bin/ecppack"
printf '#!/bin/bash\n' > "$tree/scripts/placement_png.py"
chmod +x "$tree/bin/ecppack"
if ( cd "$tree" && PATH=$tree/bin:$PATH PNR_FLOORPLAN=none PNR_RIPUP_LIMIT=20 PNR_OUT=out timeout 120 bash syn/pnr.sh 1 ) > "$work.ripup.log" 2>&1 &&
   grep -q "rip-up stopped after 20 router iterations" "$work.ripup.log" &&
   grep -q "routed again without it" "$work.ripup.log" && grep -q "met on every clock" "$work.ripup.log" &&
   ! pgrep -f "$tree/bin/nextpnr-ecp5" > /dev/null; then
  echo "ok   endless rip-up stopped and routed again"
else
  echo "MISS endless rip-up not stopped and routed again (see $work.ripup.log)"; misses=$((misses + 1))
fi
if ( cd "$tree" && PATH=$tree/bin:$PATH PNR_FLOORPLAN=none PNR_RIPUP_LIMIT=20 RIPUP_CONVERGES=5 PNR_OUT=out timeout 120 bash syn/pnr.sh 1 ) > "$work.ripup_ends.log" 2>&1 &&
   ! grep -q "rip-up stopped" "$work.ripup_ends.log" && grep -q "met on every clock" "$work.ripup_ends.log"; then
  echo "ok   rip-up that ends after the placer's iterations is kept"
else
  echo "MISS rip-up that ends was stopped or failed (see $work.ripup_ends.log)"; misses=$((misses + 1))
fi
# a rip-up whose overused wires rise again past PNR_RIPUP_DIVERGE is stopped
# long before the iteration limit; the thousands of overused wires of the
# first iterations, still there when the script first looks, do not stop it
if ( cd "$tree" && PATH=$tree/bin:$PATH PNR_FLOORPLAN=none PNR_RIPUP_LIMIT=100000 RIPUP_DIVERGES=60 PNR_OUT=out timeout 120 bash syn/pnr.sh 1 ) > "$work.ripup_diverges.log" 2>&1 &&
   grep -q "rip-up stopped, diverged: [0-9]* overused wires at router iteration" "$work.ripup_diverges.log" &&
   grep -q "routed again without it" "$work.ripup_diverges.log" && grep -q "met on every clock" "$work.ripup_diverges.log" &&
   ! pgrep -f "$tree/bin/nextpnr-ecp5" > /dev/null; then
  echo "ok   diverging rip-up stopped and routed again"
else
  echo "MISS diverging rip-up not stopped and routed again (see $work.ripup_diverges.log)"; misses=$((misses + 1))
fi
if ( cd "$tree" && PATH=$tree/bin:$PATH PNR_FLOORPLAN=none RIPUP_STEP=0.5 RIPUP_CONVERGES=30 PNR_OUT=out timeout 120 bash syn/pnr.sh 1 ) > "$work.ripup_early.log" 2>&1 &&
   ! grep -q "rip-up stopped" "$work.ripup_early.log" && grep -q "met on every clock" "$work.ripup_early.log"; then
  echo "ok   overused wires of the first router iterations do not stop rip-up"
else
  echo "MISS overused wires of the first router iterations stopped rip-up (see $work.ripup_early.log)"; misses=$((misses + 1))
fi
# routing without rip-up that diverges too is stopped, and the seed fails
if ! ( cd "$tree" && PATH=$tree/bin:$PATH PNR_FLOORPLAN=none PNR_RIPUP_LIMIT=20 ROUTE_DIVERGES=60 PNR_OUT=out timeout 120 bash syn/pnr.sh 1 ) > "$work.route_diverges.log" 2>&1 &&
   grep -q "rip-up stopped after 20 router iterations" "$work.route_diverges.log" &&
   grep -q "routing without rip-up stopped, diverged: [0-9]* overused wires at router iteration" "$work.route_diverges.log" &&
   grep -q "no routed image" "$work.route_diverges.log" && [ ! -e "$tree/out/summary.txt" ] &&
   ! pgrep -f "$tree/bin/nextpnr-ecp5" > /dev/null; then
  echo "ok   diverging route without rip-up stopped and failed"
else
  echo "MISS diverging route without rip-up not stopped and failed (see $work.route_diverges.log)"; misses=$((misses + 1))
fi

# the region script is run by default: a missing script fails, and so does a
# run whose log holds none of the lines the script prints for its boxes
if ( cd "$tree" && PATH=$tree/bin:$PATH RIPUP_CONVERGES=5 PNR_OUT=out timeout 120 bash syn/pnr.sh 1 ) > "$work.noregions.log" 2>&1 ||
   ! grep -q "no region script syn/floorplan.py" "$work.noregions.log"; then
  echo "MISS a missing region script does not fail (see $work.noregions.log)"; misses=$((misses + 1))
else
  echo "ok   a missing region script fails"
fi
cp "$root/syn/floorplan.py" "$tree/syn/"
if ( cd "$tree" && PATH=$tree/bin:$PATH RIPUP_CONVERGES=5 PNR_OUT=out timeout 120 bash syn/pnr.sh 1 ) > "$work.unset.log" 2>&1 ||
   ! grep -q "left no record" "$work.unset.log"; then
  echo "MISS a run without the region lines passes (see $work.unset.log)"; misses=$((misses + 1))
else
  echo "ok   a run without the region lines fails"
fi

# the rate table passes good figures and a listed miss, and refuses a slow
# figure, a missing log, a listed miss that is met and an unparsed list
if python3 "$root/scripts/rate_table.py" "$root/tests/cases/rates/good" rate64 > "$work.rates.log" 2>&1 &&
   ! python3 "$root/scripts/rate_table.py" "$root/tests/cases/rates/slow" rate64 >> "$work.rates.log" 2>&1 &&
   ! python3 "$root/scripts/rate_table.py" "$root/tests/cases/rates/good" rate64 rate65 >> "$work.rates.log" 2>&1 &&
   python3 "$root/scripts/rate_table.py" --misses "$root/tests/cases/rates/listed_miss.txt" "$root/tests/cases/rates/slow" rate64 >> "$work.rates.log" 2>&1 &&
   ! python3 "$root/scripts/rate_table.py" --misses "$root/tests/cases/rates/listed_miss.txt" "$root/tests/cases/rates/good" rate64 >> "$work.rates.log" 2>&1 &&
   ! python3 "$root/scripts/rate_table.py" --misses "$root/tests/cases/rates/unparsed_miss.txt" "$root/tests/cases/rates/slow" rate64 >> "$work.rates.log" 2>&1; then
  echo "ok   rate table cases"
else
  echo "MISS rate table cases (see $work.rates.log)"; misses=$((misses + 1))
fi

# the crossing report on its small designs and bad documents
if bash "$root/tests/flow/crossings.sh" > "$work.crossings.log" 2>&1; then
  echo "ok   crossing report cases"
else
  echo "MISS crossing report cases"; misses=$((misses + 1))
fi

# the hold report on its small design and bad inputs
if bash "$root/tests/flow/hold.sh" > "$work.hold.log" 2>&1; then
  echo "ok   hold report cases"
else
  echo "MISS hold report cases"; misses=$((misses + 1))
fi

# the coverage report on a small design and bad inputs
if bash "$root/tests/flow/coverage.sh" > "$work.coverage.log" 2>&1; then
  echo "ok   coverage report cases"
else
  echo "MISS coverage report cases"; misses=$((misses + 1))
fi

# the place-and-route stage and the settings that decide the image
if wait "$pnr_stage"; then
  echo "ok   place-and-route stage cases"
else
  echo "MISS place-and-route stage cases (see $work.pnr_stage.log)"; misses=$((misses + 1))
fi

# the release's closure verdict: committed seed and one other met, all four
# reported by the committed flow. Each reported summary gets the committed
# settings of syn/pnr.sh, so that the cases follow its values; in two copies
# of three_met, seed 1 has another box set or no settings.
cases=$root/tests/cases/flow/closure
closure=$work/closure
rm -rf "$closure" && mkdir -p "$closure"
committed=$(cd "$root" && env $(compgen -e | grep '^PNR_' | sed 's/^/-u /') bash syn/pnr.sh --settings)
for case in good three_met committed_missed no_other unreported garbled; do
  cp -r "$cases/$case" "$closure/"
  for summary in "$closure/$case"/pnr/seed*/summary.txt; do
    [ -s "$summary" ] && sed -i "1i settings: $committed" "$summary"
  done
done
cp -r "$closure/three_met" "$closure/other_regions"
sed -i -E 's/PNR_REGIONS=[^ ]+/PNR_REGIONS=other_regions/' "$closure/other_regions/pnr/seed1/summary.txt"
cp -r "$closure/three_met" "$closure/no_settings"
sed -i '/^settings:/d' "$closure/no_settings/pnr/seed1/summary.txt"
for case in good three_met committed_missed no_other unreported garbled other_regions no_settings; do
  if python3 "$root/scripts/closure_verdict.py" "$closure/$case/parts.txt" "$closure/$case/pnr" 4 > "$work.closure_$case.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  wanted=fail
  [ "$case" = good ] || [ "$case" = three_met ] && wanted=pass
  if [ "$result" = "$wanted" ]; then
    echo "ok   closure verdict on $case: $result"
  else
    echo "MISS closure verdict on $case: $result, expected $wanted (see $work.closure_$case.log)"; misses=$((misses + 1))
  fi
done
if grep -q "seed 1 is not an image of the committed flow: PNR_REGIONS=other_regions where" "$work.closure_other_regions.log" &&
   grep -q "seed 1 is not an image of the committed flow: .* has 0 settings lines" "$work.closure_no_settings.log"; then
  echo "ok   closure verdict names the seeds made with other settings"
else
  echo "MISS closure verdict does not name the seeds made with other settings"; misses=$((misses + 1))
fi

[ "$misses" -eq 0 ] && echo "flow: all expectations met"
[ "$misses" -eq 0 ]
