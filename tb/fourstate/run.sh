#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fourstate
mkdir -p "$out"
cd "$root"

# FOURSTATE_DESIGN names another folder holding an rtl/ tree, for example a
# copy with a proposed fix; the file list is always the repository's
design=${FOURSTATE_DESIGN:-$root}
design=$(cd "$design" && pwd)
rtl=$(make -s --no-print-directory print-rtl)
primitives=$(ls sim/primitives/*.sv | sort)
bench=$root/tb/fourstate/tb_fourstate.sv
limit=${FOURSTATE_WALL_LIMIT:-1800}

if [ -z "$rtl" ] || ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "FAIL fourstate: no RTL file list or no Icarus Verilog"
  exit 1
fi

# build and run one copy of the design: name, folder holding rtl/, plusargs
# returns 0 on a pass, 1 on a failed run, 2 when it does not build, 3 on a time-out
simulate() {
  local name=$1 tree=$2
  shift 2
  local sources=""
  for file in $rtl; do
    sources="$sources $tree/$file"
  done
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  printf '+timescale+1ps/1fs\n' > "$out/$name/timescale.cf"
  iverilog -g2012 -c "$out/$name/timescale.cf" -s tb_fourstate -o "$out/$name/sim.vvp" \
    $sources $primitives "$bench" > "$out/$name/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$name/sim.vvp" ]; then
    grep -E 'error|sorry' "$out/$name/build.log" | grep -v 'constant selects in always_' | head -20
    return 2
  fi
  timeout -k 30 "$limit" vvp -n "$out/$name/sim.vvp" "$@" > "$out/$name/run.log" 2>&1
  local status=$?
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "killed after $limit s wall" >> "$out/$name/run.log"
    return 3
  fi
  if [ $status -eq 0 ] && grep -q '^PASS fourstate:' "$out/$name/run.log" &&
     ! grep -qE '^(FAIL|ERROR|FATAL)' "$out/$name/run.log"; then
    return 0
  fi
  return 1
}

# names of the checks that failed in one run
failed_checks() {
  grep -E '^FAIL [a-z_]+: ' "$out/$1/run.log" | grep -v '^FAIL fourstate:' | cut -d: -f1 | cut -c6- | sort | xargs
}

# the design as it is
run_main() {
  local start result seconds
  start=$(date +%s)
  simulate main "$design"
  result=$?
  seconds=$(( $(date +%s) - start ))
  grep -E '^(PASS|FAIL) |: .* is [xz]$' "$out/main/run.log" 2> /dev/null
  case $result in
    0) echo "== PASS four-state run ($seconds s wall)" ;;
    1) echo "== FAIL four-state run, failed [$(failed_checks main)] ($seconds s wall, see $out/main/run.log)" ;;
    2) echo "== FAIL four-state run does not build in Icarus (see $out/main/build.log)" ;;
    *) echo "== FAIL four-state run timed out after $limit s wall" ;;
  esac
  return $result
}

# planted faults, fields split by @: name, file, original text, faulty text and
# the checks that must fail, exactly; each takes one reset value away from a
# register that drives a pin, and the runs are short because the unknown
# level shows before 8 us
faults=(
  "status_unreset@rtl/regs/regfile.sv@      status     <= '0;@      status     <= status;@no_unknown_at_osc no_unknown_fine"
  "miso_unreset@rtl/regs/spi_slave.sv@      miso           <= 1'b0;@      miso           <= miso;@no_unknown_at_osc no_unknown_fine"
  "gearbox_unreset@rtl/phy/lane_tx_fabric.sv@      shift <= '0;@      shift <= shift;@no_unknown_at_osc no_unknown_fine"
)

run_fault() {
  local name=$1 file=$2 original=$3 faulty=$4 expected=$5
  local tree=$out/fault_$name.design
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$design/rtl" "$tree/rtl"
  if ! python3 -c '
import sys
path, original, faulty = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, faulty))
' "$tree/$file" "$original" "$faulty"; then
    echo "== FAIL fault $name, text not found once in $file"
    return 1
  fi
  local start
  start=$(date +%s)
  simulate "fault_$name" "$tree" +run_us=12
  local result=$? seconds=$(( $(date +%s) - start ))
  local failed=""
  [ $result -eq 1 ] && failed=$(failed_checks "fault_$name")
  if [ $result -eq 1 ] && [ "$failed" = "$expected" ]; then
    echo "== PASS fault $name caught, failed [$failed] ($seconds s wall)"
    return 0
  fi
  echo "== FAIL fault $name: result $result, failed [$failed], expected [$expected] ($seconds s wall)"
  return 1
}

# the run and the faults, two at a time
queue=(main)
for fault in "${faults[@]}"; do
  queue+=("$fault")
done

status=0
pids=()
for job in "${queue[@]}"; do
  if [ "$job" = main ]; then
    run_main > "$out/main.result" &
  else
    IFS='@' read -r name file original faulty expected <<< "$job"
    run_fault "$name" "$file" "$original" "$faulty" "$expected" > "$out/fault_$name.result" &
  fi
  pids+=($!)
  if [ ${#pids[@]} -eq 2 ]; then
    wait "${pids[0]}" || status=1
    pids=("${pids[1]}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
cat "$out/main.result"
for fault in "${faults[@]}"; do
  cat "$out/fault_${fault%%@*}.result"
done

if [ $status -ne 0 ]; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: all checks passed"
