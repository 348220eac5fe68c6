#!/bin/bash
# usage: run.sh NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass", "fail:TEXT" where TEXT must appear in the error the checker
# reports, or "limit" for a run that its time limit must stop
set -u

name=$1
model=$(realpath "$2")
expect=$3
shift 3

build=${MODEL_BUILD:?MODEL_BUILD not set}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"
cd "$build" || exit 1

recorded=0
trap '[ $recorded = 1 ] || echo "$name FAIL run did not finish" >> "$build/summary.txt"' EXIT

fail() {
    echo "FAIL $name: $*"
    echo "$name FAIL $*" >> summary.txt
    recorded=1
    exit 1
}

# variant source
cp "$model" "$name.m" || fail "cannot copy $model"
for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $const: " "$name.m" || fail "constant $const not found in $model"
    sed -i "s/^  $const: .*;/  $const: $value;/" "$name.m"
    grep -q "^  $const: $value;" "$name.m" || fail "could not set $const to $value"
done

# generate and compile
rumur --threads 2 --deadlock-detection off --pack-state off --output "$name.c" "$name.m" \
    > "$name.rumur.log" 2>&1 || fail "rumur rejected the model (see $build/$name.rumur.log)"
cc -O2 -mcx16 -o "$name" "$name.c" -lpthread > "$name.cc.log" 2>&1 \
    || fail "C compile failed (see $build/$name.cc.log)"

# check
# The limit is on the checker's own time, 300 s on each of its two threads,
# so that other runs on the machine cannot push a run past it. The wall limit
# only catches a checker that stops making progress.
start=$(date +%s.%N)
python3 - "$limit" "$name" <<'EOF2'
import resource, subprocess, sys
limit, name = int(sys.argv[1]), sys.argv[2]
def cap():
    resource.setrlimit(resource.RLIMIT_CPU, (2 * limit, 2 * limit + 10))
with open(f"{name}.log", "w") as log:
    try:
        status = subprocess.run([f"./{name}"], stdout=log, stderr=subprocess.STDOUT, preexec_fn=cap,
                                timeout=4 * limit).returncode
    except subprocess.TimeoutExpired:
        status = 124
used = resource.getrusage(resource.RUSAGE_CHILDREN)
with open(f"{name}.cpu", "w") as out:
    out.write(f"{used.ru_utime + used.ru_stime:.1f}\n")
sys.exit(status if status >= 0 else 128 - status)
EOF2
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
cpu=$(cat "$name.cpu" 2> /dev/null)
[ -n "$cpu" ] || fail "no checker time recorded (exit $status)"

[ $status -eq 124 ] && fail "time-out after $((4 * limit)) s wall"
if [ $status -eq 152 ] || [ $status -eq 137 ]; then
    [ "$expect" = limit ] || fail "past its limit of $((2 * limit)) s of checker time ($cpu s)"
    echo "$name stopped at its limit of $((2 * limit)) s of checker time, as expected" | tee -a summary.txt
    recorded=1
    exit 0
fi
[ "$expect" = limit ] && fail "finished within its limit of $((2 * limit)) s of checker time, which should have stopped it"
figures=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$name.log" | tail -1 | sed 's/^[[:space:]]*//')
[ -n "$figures" ] || fail "no state count in $name.log (exit $status)"
states=$(echo "$figures" | awk '{print $1}')
rules=$(echo "$figures" | awk '{print $3}')

case $expect in
pass)
    [ $status -eq 0 ] || fail "checker exit $status, expected a pass (see $build/$name.log)"
    grep -q "No error found" "$name.log" || fail "no 'No error found' line in $name.log"
    result="pass"
    ;;
fail:*)
    text=${expect#fail:}
    [ $status -eq 1 ] || fail "checker exit $status, expected an error report"
    grep -q "error(s) found" "$name.log" || fail "no error count in $name.log"
    grep -qF "$text" "$name.log" || fail "error found, but not \"$text\" (see $build/$name.log)"
    result="fails as expected: $text"
    ;;
*)
    fail "bad expectation $expect"
    ;;
esac

echo "$name $states states, $rules rules, $seconds s, $cpu s of checker time, $result" | tee -a summary.txt
recorded=1
