#!/usr/bin/env bash
# run.sh against stand-in simulators: each bad ending must count as a failure
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/tb_top_scen/check_run
rm -rf "$work"
mkdir -p "$work/obj"

expected_neg="neg_first_cycle neg_cut_frame neg_first_frame neg_reinit neg_resume neg_alone
  neg_reset_reset_guard neg_reset_scoreboard"

# stand-in: prints what $1 says and exits as $2 says
stand_in() {
  printf '#!/usr/bin/env bash\n%s\n' "$1" > "$work/obj/tb_sim"
  chmod +x "$work/obj/tb_sim"
}

failures=0
printf '# scenario check issue\nrate1024 rate1024_uniform_3_lanes 3\nrate1024 rate1024_uniform_4_lanes 3\n' > "$work/misses.txt"

try() {
  local name=$1 want=$2 scenario=$3 got
  TB_BUILD=$work TB_JOBS=${jobs:-1} TB_WALL_LIMIT=${limit:-60} TB_MISSES=${misses:-$work/misses.txt} \
    bash "$here/run.sh" "$scenario" > "$work/$name.out" 2>&1
  [ $? -eq 0 ] && got=pass || got=fail
  if [ "$got" = "$want" ]; then
    echo "ok   $name: run.sh reports $got"
  else
    echo "BAD  $name: run.sh reports $got, expected $want"
    failures=$((failures + 1))
  fi
}

stand_in 'echo "PASS smoke: 3 checks at 1.0 us"; exit 0'
try clean_pass pass smoke

stand_in 'echo "PASS rate64: 3 checks at 1.0 us"; exit 0'
try pass_line_of_another_case fail smoke

stand_in 'echo "PASS links_up: all ports up"; exit 0'
try no_pass_line fail smoke

stand_in 'echo "PASS smoke: 3 checks at 1.0 us"; exit 1'
try nonzero_exit fail smoke

stand_in 'echo "FAIL route: ROUTE_13 0"; echo "PASS smoke: 3 checks at 1.0 us"; exit 0'
try fail_line_before_pass fail smoke

stand_in 'echo "PASS core_ready: ok"; kill -SEGV $$'
try crash fail smoke

stand_in 'echo "PASS core_ready: ok"; sleep 20; echo "PASS smoke: 3 checks at 1.0 us"'
limit=2 try wall_time_out fail smoke

# side by side: every scenario's verdict counts
stand_in 'case "$1" in +scenario=smoke) sleep 1; echo "PASS smoke: 3 checks at 1.0 us"; exit 0 ;; *) echo "FAIL $1"; exit 1 ;; esac'
jobs=2 try parallel_one_fails fail "smoke rate64"
stand_in 'echo "PASS ${1#+scenario=}: 3 checks at 1.0 us"; exit 0'
jobs=2 try parallel_all_pass pass "smoke rate64 rate65"

rm -f "$work/obj/tb_sim"
try missing_simulator fail smoke

lines=""
for check in $expected_neg; do lines="$lines echo \"FAIL $check: planted\";"; done
stand_in "echo \"PASS links_up: ok\"; $lines echo \"FAIL neg_reset: 9 of 10 checks failed at 1.0 us\"; exit 1"
try negative_as_planted pass neg_reset

stand_in "echo \"PASS links_up: ok\"; ${lines/echo \"FAIL neg_alone: planted\";/} echo \"FAIL neg_reset: 8 of 10 checks failed at 1.0 us\"; exit 1"
try negative_missing_one fail neg_reset

stand_in "echo \"FAIL links_up: no\"; $lines echo \"FAIL neg_reset: 10 of 10 checks failed at 1.0 us\"; exit 1"
try negative_with_extra_failure fail neg_reset

stand_in "echo \"PASS links_up: ok\"; $lines echo \"FAIL neg_reset: time limit of 20000 us reached\"; exit 1"
try negative_cut_short fail neg_reset

# listed misses: exactly the listed checks fail, or it is a failure
listed='echo "PASS links_up: ok"; echo "FAIL rate1024_uniform_3_lanes: 1.1"; echo "FAIL rate1024_uniform_4_lanes: 1.5"'
stand_in "$listed; echo \"FAIL rate1024: 2 of 9 checks failed at 1.0 us\"; exit 1"
try listed_miss_as_listed pass rate1024
stand_in 'echo "PASS rate1024: 9 checks at 1.0 us"; exit 0'
try listed_miss_now_passing fail rate1024
stand_in "$listed; echo \"FAIL links_up: no\"; echo \"FAIL rate1024: 3 of 9 checks failed at 1.0 us\"; exit 1"
try listed_miss_with_extra_failure fail rate1024
stand_in 'echo "FAIL rate1024_uniform_3_lanes: 1.1"; echo "FAIL rate1024: 1 of 9 checks failed at 1.0 us"; exit 1'
try listed_miss_missing_one fail rate1024
stand_in "$listed; sleep 20"
limit=2 try listed_miss_cut_short fail rate1024
misses=$work/absent.txt try missing_miss_list fail smoke
printf 'rate1024 rate1024_uniform_3_lanes\n' > "$work/unparsed.txt"
stand_in 'echo "PASS smoke: 3 checks at 1.0 us"; exit 0'
misses=$work/unparsed.txt try unparsed_miss_list fail smoke

if [ "$failures" -ne 0 ]; then
  echo "check_run: $failures cases misjudged"
  exit 1
fi
echo "check_run: every case judged as expected"
