#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${COVERAGE_BUILD:-$root/build/coverage}
jobs=${COVERAGE_JOBS:-5}
threshold=${COVERAGE_THRESHOLD:-90}
cd "$root"

# the scenarios given, else every scenario of the top-level run
scenarios=${*:-$(sed -n '/^all="/,/"$/p' tb/top/run.sh | sed 's/^all=//' | tr -d '"' | xargs)}
if [ -z "$scenarios" ]; then
  echo "coverage: FAIL no scenario list found in tb/top/run.sh"
  exit 1
fi

# The sources are copied first, so that the line numbers of the report hold
# even if the checkout changes during the run.
rm -rf "$work"
mkdir -p "$work/data" "$work/tree"
cp -a rtl sim tb "$work/tree/"
mkdir -p "$work/tree/tests"
cp tests/known_misses_top.txt "$work/tree/tests/"
tree=$work/tree
{
  echo "commit $(git log -1 --format=%h 2>/dev/null || echo unknown)"
  echo "changed in rtl: $(git status --short rtl 2>/dev/null | wc -l) files"
  git status --short rtl tb sim 2>/dev/null
  echo "scenarios: $scenarios"
} > "$work/source.txt"
cat "$work/source.txt"

cp "$tree/tb/coverage/waivers.vlt" "$work/waivers.vlt"
python3 scripts/coverage_waivers.py "$tree" "$work/waivers.vlt" > /dev/null ||
  { echo "coverage: FAIL waivers of the simulation-only blocks"; exit 1; }

TB_BUILD=$work/tb TB_DEFINES="--coverage-line -CFLAGS -DVL_USER_STOP $work/waivers.vlt $tree/tb/coverage/coverage_stop.cpp ${TB_DEFINES:-}" \
  bash "$tree/tb/top/build.sh" || { echo "coverage: FAIL testbench build"; exit 1; }

# scenarios side by side, each writing its own data
start=$(date +%s)
running=0
for scenario in $scenarios; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  TB_BUILD=$work/tb TB_ARGS="+verilator+coverage+file+$work/data/$scenario.dat ${TB_ARGS:-}" \
    bash "$tree/tb/top/run.sh" "$scenario" > "$work/$scenario.verdict" 2>&1 &
  running=$((running + 1))
done
wait
echo "coverage: scenarios took $(( $(date +%s) - start )) s wall"

# a failing scenario still counts for coverage, but is named; one without data fails the run
missing=""
for scenario in $scenarios; do
  grep -h '^== ' "$work/$scenario.verdict" || echo "== FAIL $scenario (no verdict)"
  [ -s "$work/data/$scenario.dat" ] || missing="$missing $scenario"
done
if [ -n "$missing" ]; then
  echo "coverage: FAIL no coverage data from:$missing"
  exit 1
fi

verilator_coverage --write "$work/merged.dat" "$work"/data/*.dat &&
  verilator_coverage --write-info "$work/merged.info" "$work/merged.dat" ||
  { echo "coverage: FAIL merge"; exit 1; }
python3 scripts/coverage_report.py "$work/merged.dat" --root "$tree" --info "$work/merged.info" \
  --waivers "$work/waivers.vlt" --no-points "$tree/tb/coverage/no_points.txt" \
  --threshold "$threshold" > "$work/report.txt"
status=$?
cat "$work/report.txt"
exit $status
