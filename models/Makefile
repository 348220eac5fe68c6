MODELS := $(CURDIR)
export MODEL_BUILD := $(abspath $(CURDIR)/../build/model)
RUN := $(MODELS)/run.sh
MSG := $(MODELS)/link_msg.m
PIPE := $(MODELS)/link_txpipe.m

# each checker runs two threads, so the runs go one at a time; a failed run is
# recorded in summary.txt and the target fails after the rest have run
.NOTPARALLEL:

.PHONY: all tool message pipeline message-runs pipeline-runs check clean txpipe

txpipe:
	bash $(MODELS)/txpipe.sh

all: tool message-runs pipeline-runs check txpipe
message: tool message-runs check
pipeline: tool pipeline-runs check

tool:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	@command -v rumur > /dev/null || \
	  { [ "$$(id -u)" = 0 ] && apt-get update -q && apt-get install -y -q rumur; } || \
	  { echo "rumur is missing and could not be installed (apt-get install rumur)"; exit 1; }
	@command -v rumur > /dev/null || { echo "rumur is missing"; exit 1; }
	@command -v cc > /dev/null || { echo "no C compiler"; exit 1; }

message-runs: tool
# the time limit must stop a run that needs more than it allows
	-MODEL_TIME_LIMIT=3 $(RUN) msg_time_limit $(MSG) limit TRAFFIC=2 FAULTS=1 RESETS=0
	-$(RUN) msg_two_vc $(MSG) pass TRAFFIC=0 FAULTS=1 RESETS=0
	-$(RUN) msg_loss $(MSG) pass TRAFFIC=1 FAULTS=2 RESETS=0
	-$(RUN) msg_reset $(MSG) pass TRAFFIC=1 FAULTS=1 RESETS=1
	-$(RUN) msg_reset_free_repeat $(MSG) pass TRAFFIC=1 FAULTS=1 RESETS=1 REPEAT_ANY_TIME=true
	-$(RUN) msg_reset_twice $(MSG) pass TRAFFIC=1 FAULTS=0 RESETS=2
	-$(RUN) msg_two_vc_reset $(MSG) pass TRAFFIC=0 FAULTS=0 RESETS=1
	-$(RUN) msg_duplex $(MSG) pass TRAFFIC=2 FAULTS=1 RESETS=0
	-$(RUN) msg_two_vc_three_faults $(MSG) pass TRAFFIC=3 FAULTS=3 RESETS=0 CORRUPT=false
	-$(RUN) msg_one_step $(MSG) pass TRAFFIC=2 FAULTS=0 RESETS=1 FAULT=2
	-$(RUN) msg_one_step_free_repeat $(MSG) pass TRAFFIC=2 FAULTS=0 RESETS=1 FAULT=2 REPEAT_ANY_TIME=true
	-$(RUN) msg_crc_data_only $(MSG) "fail:words of one VC committed to another" TRAFFIC=3 FAULTS=3 CORRUPT=false CRC_COVERS_SDF=false
	-$(RUN) msg_upset_crc_rebuilt $(MSG) "fail:upset retry word committed" TRAFFIC=1 UPSET_MODE=1
	-$(RUN) msg_upset_crc_stored $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=1 UPSET_MODE=2
	-$(RUN) msg_fault_dup_nack $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=1 FAULTS=2 FAULT=1
	-$(RUN) msg_fault_session $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=1 FAULTS=0 RESETS=1 FAULT=3
	-$(RUN) msg_fault_replay_ptr $(MSG) "fail:invariant \"window never exceeded\" failed" FAULT=4
	-$(RUN) msg_fault_rx_tail $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=1 FAULTS=0 RESETS=1 FAULT=5
	-$(RUN) msg_fault_credit $(MSG) "fail:invariant \"credit never over-consumed\" failed" FAULT=6

# rounds
	-$(RUN) msg_rounds $(MSG) pass TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1
	-$(RUN) msg_rounds_two_vc $(MSG) pass TRAFFIC=3 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1
	-$(RUN) msg_rounds_no_report_nack $(MSG) "fail:NACK discarded in resynchronisation not sent again" TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 NACK_AT_REPORT=false
	-$(RUN) msg_rounds_fault_nack_at_change $(MSG) "fail:NACK of the report discarded by a receiver not yet switched" TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 FAULT=7
	-$(RUN) msg_rounds_fault_nack_once $(MSG) "fail:NACK discarded in resynchronisation not sent again" TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 FAULT=8
	-$(RUN) msg_rounds_no_timer $(MSG) pass TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 RETRY_TIMER=false
	-$(RUN) msg_rounds_two_vc_no_timer $(MSG) pass TRAFFIC=3 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 RETRY_TIMER=false
	-$(RUN) msg_rounds_fault_ignore_resend $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 RETRY_TIMER=false FAULT=9
	-$(RUN) msg_rounds_fault_ignore_unmarked $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 RETRY_TIMER=false FAULT=10
	-$(RUN) msg_rounds_fault_merged_mark $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1 RETRY_TIMER=false FAULT=11

# corrupted resend of frame E
	-$(RUN) msg_hit $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1
	-$(RUN) msg_hit_two_vc_no_align_loss $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=3 ALIGN_LOSSES=0
	-$(RUN) msg_hit_no_timer $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 RETRY_TIMER=false
	-$(RUN) msg_hit_two_vc_no_timer $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=3 ALIGN_LOSSES=1 RETRY_TIMER=false
	-$(RUN) msg_hit_no_timer_no_align_loss $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=0 RETRY_TIMER=false
	-$(RUN) msg_hit_two_vc_no_timer_no_align_loss $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=3 ALIGN_LOSSES=0 RETRY_TIMER=false
	-$(RUN) msg_hit_on_sdf $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 RESEND_HIT_SDF=true
	-$(RUN) msg_hit_on_sdf_no_timer $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 RETRY_TIMER=false RESEND_HIT_SDF=true
	-$(RUN) msg_hit_fault_end_next_sdf $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 RETRY_TIMER=false FAULT=12
	-$(RUN) msg_hit_fault_end_next_sdf_no_align_loss $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=0 RETRY_TIMER=false FAULT=12

# earlier rule: a NACK is outstanding until frame E is committed, the marked one included
	-$(RUN) msg_loss_earlier_rule $(MSG) pass TRAFFIC=1 FAULTS=2 RESETS=0 OUTSTANDING_ENDS_AT_SDF=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_two_vc_earlier_rule $(MSG) pass TRAFFIC=0 FAULTS=1 RESETS=0 OUTSTANDING_ENDS_AT_SDF=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_duplex_earlier_rule $(MSG) pass TRAFFIC=2 FAULTS=1 RESETS=0 OUTSTANDING_ENDS_AT_SDF=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_earlier_rule $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 OUTSTANDING_ENDS_AT_SDF=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_no_timer_earlier_rule $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 RETRY_TIMER=false OUTSTANDING_ENDS_AT_SDF=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_no_timer_no_align_loss_earlier_rule $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=0 RETRY_TIMER=false OUTSTANDING_ENDS_AT_SDF=false MARKED_NACK_OUTSTANDING=true

# one of the two rules alone
	-$(RUN) msg_hit_sdf_rule_only $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_two_vc_no_align_loss_sdf_rule_only $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=3 ALIGN_LOSSES=0 MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_no_timer_sdf_rule_only $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 RETRY_TIMER=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_no_timer_no_align_loss_sdf_rule_only $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=0 RETRY_TIMER=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_two_vc_no_timer_no_align_loss_sdf_rule_only $(MSG) pass ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=3 ALIGN_LOSSES=0 RETRY_TIMER=false MARKED_NACK_OUTSTANDING=true
	-$(RUN) msg_hit_no_timer_marked_rule_only $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 CORRUPT_RESEND=1 TRAFFIC=1 ALIGN_LOSSES=1 RETRY_TIMER=false OUTSTANDING_ENDS_AT_SDF=false

# proposed: NACK(E) again, unmarked, at an erroneous word while one is outstanding
	-$(RUN) msg_hit_on_sdf_no_timer_nack_again $(MSG) pass ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=1 ALIGN_LOSSES=1
	-$(RUN) msg_hit_on_sdf_two_vc_no_timer_no_align_loss_nack_again $(MSG) pass ROUNDS=true FAULTS=1 TRAFFIC=3 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=1 ALIGN_LOSSES=0
	-$(RUN) msg_hit_on_sdf_no_align_loss_nack_again $(MSG) pass ROUNDS=true FAULTS=1 TRAFFIC=1 RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=1 ALIGN_LOSSES=0
	-$(RUN) msg_hit_on_sdf_twice_no_timer_nack_again $(MSG) pass ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=2 ALIGN_LOSSES=0
	-$(RUN) msg_hit_any_twice_no_timer_nack_again $(MSG) pass ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=2 ALIGN_LOSSES=0 HIT_ANY_WORD=true
	-$(RUN) msg_loss_nack_again $(MSG) pass TRAFFIC=1 FAULTS=2 RESETS=0 NACK_AGAIN=true
	-$(RUN) msg_hit_on_sdf_fault_again_marked $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=1 ALIGN_LOSSES=0 FAULT=13
	-$(RUN) msg_hit_on_sdf_fault_again_marked_align_loss $(MSG) "fail:NACK of the report discarded by a receiver not yet switched" ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=1 ALIGN_LOSSES=1 FAULT=13
	-$(RUN) msg_hit_on_sdf_twice_fault_hold_until_end $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=2 ALIGN_LOSSES=0 FAULT=14
	-$(RUN) msg_hit_any_twice_fault_hold_to_boundary $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true NACK_AGAIN=true CORRUPT_RESEND=2 ALIGN_LOSSES=0 HIT_ANY_WORD=true FAULT=15

# studied, not proposed: an EDF_ABORT also ends the outstanding NACK
	-$(RUN) msg_hit_on_sdf_no_timer_abort_end $(MSG) "fail:liveness property \"traffic drains\" violated" ROUNDS=true FAULTS=1 TRAFFIC=1 RETRY_TIMER=false RESEND_HIT_SDF=true CORRUPT_RESEND=1 ALIGN_LOSSES=1 OUTSTANDING_ENDS_AT_ABORT=true

# broadcast: two messages and one data frame from end 0, BC frames sharing numbers, window and retry
	-$(RUN) msg_bc $(MSG) pass TRAFFIC=4 BC=2 FAULTS=1
	-$(RUN) msg_bc_two_faults $(MSG) pass TRAFFIC=4 BC=2 FAULTS=2
	-$(RUN) msg_bc_queue_two $(MSG) pass TRAFFIC=4 BC=2 BC_QUEUE=2 FAULTS=1
	-$(RUN) msg_bc_one_rounds $(MSG) pass TRAFFIC=4 BC=1 FAULTS=1 ROUNDS=true ALIGN_LOSSES=1
	-$(RUN) msg_bc_fault_cut $(MSG) "fail:BC message lost, duplicated or reordered" TRAFFIC=4 BC=2 FAULTS=1 FAULT=16
	-$(RUN) msg_bc_fault_credit_kept $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=4 BC=2 FAULTS=1 FAULT=17
	-$(RUN) msg_bc_fault_cut_accepted $(MSG) "fail:BC message committed with other than two data words" TRAFFIC=4 BC=2 FAULTS=1 FAULT=18
	-$(RUN) msg_bc_fault_no_credit $(MSG) "fail:invariant \"BC credit never over-consumed\" failed" TRAFFIC=4 BC=2 FAULTS=1 FAULT=19
	-$(RUN) msg_bc_fault_no_refresh $(MSG) "fail:liveness property \"traffic drains\" violated" TRAFFIC=4 BC=2 FAULTS=1 FAULT=20

pipeline-runs: tool
	-$(RUN) pipe $(PIPE) pass
	-$(RUN) pipe_next_at_read $(PIPE) "fail:invariant \"every frame in the window has its table entry\" failed" NEXT_AT_SELECT=0
	-$(RUN) pipe_fault_cut_at_read $(PIPE) "fail:replay read of a word never written" FAULT=1
	-$(RUN) pipe_fault_replay_ptr $(PIPE) "fail:invariant \"window never exceeded\" failed" FAULT=2

# broadcast: two messages beside one data frame of two words
	-$(RUN) pipe_bc $(PIPE) pass TRAFFIC=1 BC=2
	-$(RUN) pipe_bc_two_credits $(PIPE) pass TRAFFIC=1 BC=2 BC_CAP=2
	-$(RUN) pipe_bc_fault_cut $(PIPE) "fail:BC frame sent with other than two data words" TRAFFIC=1 BC=2 FAULT=3
	-$(RUN) pipe_bc_fault_credit_kept $(PIPE) "fail:liveness property \"every word delivered\" violated" TRAFFIC=1 BC=2 FAULT=4
	-$(RUN) pipe_bc_fault_head_at_read $(PIPE) "fail:BC message lost or sent twice" TRAFFIC=1 BC=2 BC_CAP=2 FAULT=5
	-$(RUN) pipe_bc_fault_write_address_kept $(PIPE) "fail:invariant \"frame table length equals the words held for it\" failed" TRAFFIC=1 BC=2 FAULT=6

check:
	@echo
	@cat $(MODEL_BUILD)/summary.txt
	@! grep -q " FAIL " $(MODEL_BUILD)/summary.txt
	@echo "$$(wc -l < $(MODEL_BUILD)/summary.txt) runs as expected"

clean:
	rm -rf $(MODEL_BUILD)
