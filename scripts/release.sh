#!/bin/bash
# Every release result from committed files, then one record in runs/.
# Each part has its own log and status; a part that fails or cannot run
# fails the release, and the record is written either way. The seeds are
# the exception: the closure part passes when the committed seed and one
# other meet every clock, hold and crossing and all four were reported.
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
work=$build/release
rm -rf "$work"
mkdir -p "$work"
commit=$(git rev-parse --short=7 HEAD)
changed=$(git status --short --untracked-files=no | wc -l)
started=$(date -u +%Y-%m-%dT%H:%MZ)
record=runs/$(date -u +%Y-%m-%d)-release-$commit

part() {
  local name=$1
  shift
  local start status
  start=$(date +%s)
  "$@" > "$work/$name.log" 2>&1
  status=$?
  printf '%-14s %-6s %6d s\n' "$name" "$([ "$status" -eq 0 ] && echo pass || echo FAIL)" "$(( $(date +%s) - start ))" >> "$work/parts.txt"
}

# parts of a group run side by side
group() {
  local spec pids=()
  for spec in "$@"; do
    eval "part $spec" &
    pids+=($!)
  done
  wait "${pids[@]}"
}

part checks make --no-print-directory pins lint top-check

# the long independent parts start at once; each group waits only for what
# the next one needs
part netlist make --no-print-directory netlist &
netlist=$!
part model make --no-print-directory model &
model=$!
part coverage env COVERAGE_JOBS=7 make --no-print-directory coverage &
coverage=$!
group "unit make --no-print-directory unit" "synth make --no-print-directory synth" \
      "top-build make --no-print-directory top-build"
part top-all make --no-print-directory top-all TOP_JOBS=6 &
top_all=$!
group "common-faults env COMMON_FAULTS=all bash tests/unit/common/run.sh" \
      "seed-1 make --no-print-directory seed-1" "seed-2 make --no-print-directory seed-2" \
      "seed-3 make --no-print-directory seed-3" "seed-4 make --no-print-directory seed-4" \
      "mutants make --no-print-directory mutants" "ooc make --no-print-directory ooc" \
      "fourstate make --no-print-directory fourstate"
committed=$(make -s --no-print-directory print-seed)
part closure python3 scripts/closure_verdict.py "$work/parts.txt" "$build/pnr" "$committed"
wait "$top_all"
part rates make --no-print-directory rates-table
wait "$netlist" "$model" "$coverage"

# a seed's own miss is judged by the closure part; every other part must pass
failed=$(grep -v '^seed-' "$work/parts.txt" | grep FAIL | cut -d' ' -f1 | xargs)
listed=$(cat "$work/top-all.log" "$build/rates_table.txt" 2> /dev/null | grep -E '^== MISS |  MISS, listed' | sed -E 's/^== MISS ([a-z0-9_]+),.*/\1/; s/^([a-z0-9_]+) +([a-z]+) +([0-9]) .*/\1 \2 \3 lanes/' | sort -u | paste -sd ';' | sed 's/;/; /g')
missed_seeds=$(grep '^seed-' "$work/parts.txt" | grep FAIL | cut -d' ' -f1 | xargs)

mkdir -p "$record"
excerpt() {
  local title=$1 file=$2 lines=$3
  printf '\n%s\n\n' "$title"
  if [ -f "$file" ]; then
    tail -n "$lines" "$file" | sed 's/^/    /'
  else
    echo "    (missing: $file)"
  fi
}
{
  echo "# Release run of commit $commit"
  echo
  echo "Written by \`scripts/release.sh\` (\`make release\`), started $started on commit $commit"
  echo "with $changed changed tracked files. Each part below ran from committed files;"
  echo "its log stayed in the build folder."
  echo
  echo "    part           result   wall"
  sed 's/^/    /' "$work/parts.txt"
  for seed in 1 2 3 4; do
    excerpt "Seed $seed, place and route" "$build/pnr/seed$seed/summary.txt" 20
    excerpt "Seed $seed, hold and crossings" "$work/seed-$seed.log" 14
  done
  excerpt "Closure (committed seed and one other, all four reported)" "$work/closure.log" 8
  excerpt "Top-level scenarios" "$work/top-all.log" 50
  excerpt "Full-length rates" "$build/rates_table.txt" 60
  excerpt "Coverage" "$work/coverage.log" 8
  excerpt "Planted faults" "$work/mutants.log" 20
  excerpt "Four-state run" "$work/fourstate.log" 6
  excerpt "Netlist run" "$work/netlist.log" 8
  excerpt "Message models" "$work/model.log" 10
  excerpt "Out-of-context runs" "$work/ooc.log" 30
  echo
  if [ -n "$missed_seeds" ]; then
    echo "Seeds that missed a clock, hold or a crossing: $missed_seeds. The sign-off needs"
    echo "the committed seed and one other, all four reported, which the closure part judges."
  fi
  if [ -n "$listed" ]; then
    echo "Target misses listed in the README known issues, run and reported as misses: $listed."
    echo
  fi
  if [ -n "$failed" ]; then
    echo "Result: the release FAILED in: $failed."
  elif [ -n "$listed" ]; then
    echo "Result: every part passed, with the listed target misses above."
  else
    echo "Result: every part passed."
  fi
} > "$record/README.md"
[ -f "$build/pnr/seed$committed/placement.png" ] && cp "$build/pnr/seed$committed/placement.png" "$record/placement.png"

cat "$work/parts.txt"
echo "release record: $record/README.md"
[ -z "$failed" ]
