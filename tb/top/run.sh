#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD:-$root/build/tb/top}
sim=$build/obj/tb_sim
# logs and verdicts go to TB_LOGS, so that two runs of one build keep theirs apart
logs=${TB_LOGS:-$build}
mkdir -p "$logs"
all="smoke rate64 rate65 rate1024 standard rate64_vc1 rate65_vc1 rate1024_vc1 standard_vc1 lanekill burst255 burst256 skew16 clockstop credit_withhold imitate bit_errors crc_errors
     reset_pin reset_core reset_rx reset_port reset_lane supervisor selftest counter_race register_sweep clock_bounce tx_phase
     mirror_bit_errors mirror_burst255 mirror_burst256 mirror_lanekill mirror_skew16 mirror_clockstop neg_reset neg_lanekill neg_mirror neg_events neg_crc_errors neg_tx_phase
     answer_round_lost change_aligns_lost resend_corrupted resend_corrupted_marked neg_double_faults selftest_order neg_selftest_order
     bc_smoke bc_overtake bc_flood bc_legacy bc_host neg_broadcast
     rate64_bc rate65_bc rate1024_bc standard_bc rate64_vc1_bc rate65_vc1_bc rate1024_vc1_bc standard_vc1_bc
     bc_faults bc_stall bc_reset_pin bc_reset_core bc_reset_rx bc_reset_port bc_reset_lane neg_bc_faults
     init_training qos_reserved register_decode bc_reset_drops init_training_default qos_priority"

# target misses of the README known issues, by scenario and check
misses=${TB_MISSES:-$root/tests/known_misses_top.txt}
if [ ! -f "$misses" ]; then
  echo "FAIL list of known misses $misses missing" >&2
  exit 1
fi
if awk '!/^#/ && NF > 0 && NF != 3 { bad = 1 } END { exit !bad }' "$misses"; then
  echo "FAIL unparsed line in $misses" >&2
  exit 1
fi

scenarios=${*:-smoke}
[ "$scenarios" = all ] && scenarios=$all

if [ ! -x "$sim" ]; then
  echo "FAIL testbench not built ($sim missing); run tb/top/build.sh" >&2
  exit 1
fi

# one scenario; its verdict line goes to NAME.verdict
run_one() {
  local scenario=$1
  local log=$logs/$scenario.log
  local start seconds status expected failed_checks wanted verdict
  start=$(date +%s)
  # a hung simulator is killed and counts as a failure
  timeout -k 30 "${TB_WALL_LIMIT:-7200}" "$sim" +scenario="$scenario" ${TB_ARGS:-} > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  [ "$status" -eq 124 ] || [ "$status" -eq 137 ] && echo "$scenario: killed after ${TB_WALL_LIMIT:-7200} s wall" >> "$log"
  # a negative case passes when exactly its listed checks fail and it runs to the end
  expected=""
  [ "$scenario" = neg_reset ] && expected="neg_first_cycle neg_cut_frame neg_first_frame neg_reinit neg_resume neg_alone
    neg_reset_reset_guard neg_reset_scoreboard"
  [ "$scenario" = neg_lanekill ] && expected="neg_lanekill_edf_ignored_from_router neg_lanekill_edf_ignored_into_router neg_lanekill_no_resend_from_router
    neg_lanekill_other_lane neg_lanekill_other_lane_from_router neg_lanekill_other_lane_into_router"
  [ "$scenario" = neg_mirror ] && expected="neg_mirror_bit_error neg_mirror_change_align neg_mirror_burst
    neg_mirror_lanekill_other_lane neg_mirror_lanekill_other_lane_from_router neg_mirror_lanekill_other_lane_into_router
    neg_mirror_clockstop_down neg_mirror_clockstop_alone"
  [ "$scenario" = neg_crc_errors ] && expected="neg_crc_errors_p0_crc_count neg_crc_errors_p0_resend neg_crc_errors_p0_events
    neg_crc_errors_scoreboard"
  [ "$scenario" = neg_tx_phase ] && expected="neg_tx_phase_reset neg_tx_phase_same neg_tx_phase_busy_busy neg_tx_phase_busy_restart neg_tx_phase_stop_restart
    neg_tx_phase_counters neg_tx_phase_lane_lanes neg_tx_phase_idle_traffic
    neg_tx_phase_overlap_steps neg_tx_phase_overlap_register neg_tx_phase_overlap_phase
    neg_tx_phase_abandon neg_tx_phase_abandon_phase
    neg_tx_phase_direction_steps neg_tx_phase_direction_register neg_tx_phase_direction_restart neg_tx_phase_direction_phase"
  [ "$scenario" = neg_double_faults ] && expected="neg_answer_round_answer_lost neg_answer_round_periodic_report
    neg_change_aligns_flipped neg_change_aligns_repeats neg_resend_corrupted neg_resend_nack neg_resend_resend
    neg_resend_rule_nack neg_resend_rule_resend neg_resend_rule_into_router
    neg_marked_corrupted neg_marked_nack neg_marked_resend neg_resend_rule_rx_corrupted neg_resend_rule_rx_nack
    neg_resend_rule_rx_resend neg_resend_rule_rx_into_router neg_marked_rule_rx_nack neg_marked_rule_rx_resend
    neg_double_restore neg_double_faults_no_loss"
  [ "$scenario" = neg_selftest_order ] && expected="selftest_order_p0_drop selftest_order_p0_duplicate selftest_order_p0_swap
    selftest_order_p1_drop selftest_order_p1_duplicate selftest_order_p1_swap
    selftest_order_p2_drop selftest_order_p2_duplicate selftest_order_p2_swap
    selftest_order_p0_counts selftest_order_p1_counts selftest_order_p2_counts selftest_order_events selftest_crossbar_p1_counts"
  [ "$scenario" = neg_broadcast ] && expected="neg_bc_drop_delivered neg_bc_duplicate_once neg_bc_reorder_order neg_bc_latency_latency
    neg_bc_overtake_overtake neg_broadcast_bc_scoreboard"
  [ "$scenario" = neg_bc_faults ] && expected="neg_bc_br1_idle_nack neg_bc_br1_idle_switch neg_bc_br1_idle_switch_due neg_bc_br1_idle_timer neg_bc_br1_idle_withdraw
    neg_bc_br1_due_switch_due neg_bc_br1_edf_withdraw neg_bc_br1_message_withdraw neg_bc_corrupt neg_bc_fct_lost neg_bc_lane_lost_4_lanes_from_router
    neg_bc_reset_port_counted neg_bc_stall_lanes_dropped neg_bc_stall_credit_dropped"
  listed=$(awk -v s="$scenario" '$1 == s { print $2 }' "$misses" | sort | xargs)
  if [ -n "$expected" ]; then
    failed_checks=$(grep -E '^FAIL [a-z0-9_]+: ' "$log" | grep -v "^FAIL $scenario: " | cut -d: -f1 | cut -c6- | sort | xargs)
    wanted=$(echo $expected | tr ' ' '\n' | sort | xargs)
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$status" -ne 137 ] &&
       grep -qE "^FAIL $scenario: [0-9]+ of [0-9]+ checks failed" "$log" && [ "$failed_checks" = "$wanted" ]; then
      verdict="== PASS $scenario, negative: $wanted failed as planted ($seconds s wall)"
    else
      verdict="== FAIL $scenario, negative (exit $status, $seconds s wall): failed [$failed_checks], planted [$wanted]"
    fi
  elif [ -n "$listed" ]; then
    # a listed miss must fail exactly its listed checks; one that passes is taken off the list
    failed_checks=$(grep -E '^FAIL [a-z0-9_]+: ' "$log" | grep -v "^FAIL $scenario: " | cut -d: -f1 | cut -c6- | sort | xargs)
    issues=$(awk -v s="$scenario" '$1 == s { print $3 }' "$misses" | sort -u | xargs)
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$status" -ne 137 ] &&
       grep -qE "^FAIL $scenario: [0-9]+ of [0-9]+ checks failed" "$log" && [ "$failed_checks" = "$listed" ]; then
      verdict="== MISS $scenario, listed in known issue $issues: $listed failed as listed ($seconds s wall)"
    else
      verdict="== FAIL $scenario, listed miss (exit $status, $seconds s wall): failed [$failed_checks], listed [$listed]"
    fi
  elif [ "$status" -eq 0 ] && grep -q "^PASS $scenario:" "$log" && ! grep -qE '^(FAIL |%Error)' "$log"; then
    verdict="== PASS $scenario ($seconds s wall)"
  else
    verdict="== FAIL $scenario (exit $status, $seconds s wall, see $log)"
  fi
  { grep -E '^(PASS|FAIL) ' "$log"; echo "$verdict"; } > "$logs/$scenario.verdict"
}

# TB_JOBS scenarios run side by side; the verdicts are printed in list order
jobs=${TB_JOBS:-1}
for scenario in $scenarios; do
  rm -f "$logs/$scenario.verdict"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$scenario" &
done
wait

failed=0
missed=0
for scenario in $scenarios; do
  if [ -f "$logs/$scenario.verdict" ]; then
    cat "$logs/$scenario.verdict"
  else
    echo "== FAIL $scenario (no verdict written)"
  fi
  if grep -q "^== MISS $scenario," "$logs/$scenario.verdict" 2> /dev/null; then
    missed=$((missed + 1))
  elif ! grep -q "^== PASS $scenario" "$logs/$scenario.verdict" 2> /dev/null; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "top: $failed scenarios failed, $missed listed misses"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "top: every scenario passed or missed as listed ($missed listed misses)"
else
  echo "top: all scenarios passed"
fi
