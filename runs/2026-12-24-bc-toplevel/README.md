# Broadcast at the top level: partner model and scenarios

The partner model now carries broadcast as doc/spec.rst (Broadcast) gives it:
BC frames, BC credits, the whole-frame withdrawal, at most four BC frames in
a row, the enable, and a mode with the version 1.0 rules. A message
scoreboard checks every copy for being delivered once, in order per source,
with its check value, within the latency bound, and without being overtaken.
The scenarios are in `tb/top/broadcast.svh` and `tb/top/broadcast_faults.svh`,
and `doc/testbench.rst` (Broadcast, Broadcast faults) describes them.

The figures below come from builds of the branch commits named, on the RTL of
99ad9d7 (broadcast, before the NACK-again rule and the reset leaves), each scenario
run once, seed 1. The rerun on the merged main is at the end.

## Scenarios

| Scenario | Commit | Result | Figures |
|---|---|---|---|
| `bc_smoke` (ci-smoke, preloaded taps) | 006658c | pass | worst latency 1,883 ns on 4 lanes (bound 2,080), 2,283 ns on 3 (bound 2,450); 124 copies |
| `bc_overtake` | 27b81fa | pass | both destination patterns, all eight VCs loaded, 4 and 3 lanes: worst 1,949 ns and 2,349 ns; 956 copies; none overtaken |
| `bc_flood` | 27b81fa | pass | 3,598 messages, 7,217 copies, none lost, repeated or reordered; data in 1.607 to 1.610 and out 1.406 to 1.412 Gb/s (floor 1.28); slowest VC 0.126 Gb/s (floor 0.080) |
| `bc_legacy` | 27b81fa | pass | port 2 partner of version 1.0 rules, enable clear: no BC word on its lanes, BC_DROPPED 54 (every message), all ports 1.78 to 1.82 Gb/s |
| `bc_host` | 483d48e | pass | BC_LAST right in 9 of 9 reads; counters equal to the partners' records; 4 stall drops and 4 trace entries 0x22 |
| `neg_broadcast` | 483d48e | pass | exactly its 6 planted checks fail (drop, duplicate, reorder, late, overtaken, scoreboard) |
| `rate*_bc`, 8 cases | 27b81fa | 6 pass, 2 listed misses | one message per 100 us into each port: 64, 65, 1,024 bytes and the standard load on eight VCs, 64 and 65 on one VC meet 1.6 Gb/s; `rate1024_vc1_bc` 1.546 / 1.078 and `standard_vc1_bc` 1.364 / 1.085 Gb/s (4 / 3 lanes) miss as in version 1.0 (known issue 3); BC_DROPPED 0 |
| `bc_faults` | f2b613b | fail, one listed check | NACKs hit the BC word, data words and EDF 41, 47, 31 and 20 times; the retry timer 2, 4, 3, 3; 228 frames withdrawn, each message sent again next; map switches hit 37, 35, 28 and **0** times (the EDF cycle is never hit: listed miss); corrupted frame 1.68 to 3.35 us on 4 lanes (bound 5.00), 2.42 to 4.22 on 3 (5.74); lost BC FCT 16.08 us (38.08); lane lost 1.68 / 2.75 us on 4 lanes (6.51), 1.42 / 3.48 on 3 (7.66); 51,246 copies, none lost |
| `bc_stall` | f2b613b | pass | port 2's lanes cut: others within 1.62 us, 14 dropped, 6 traced (the rest at once, without lanes); BC credit withheld: dropped after 97.75 us (stall time plus bound 102.08), others within 1.88 us, 39 dropped and 39 traced |
| `bc_reset_pin`, `_core`, `_rx`, `_port`, `_lane` | f2b613b | pass | each reset alone in mid-broadcast, an access in the first cycle after it; the port reset lost 3 copies, all counted; the lane reset lost none |
| `neg_bc_faults` | f2b613b | pass | exactly its 12 planted checks fail |

Each scoreboard and guard check was also seen to fail on a bad input outside
the negative scenarios (`+bc_fault`): a partner of version 1.0 rules facing
an enabled port reads BC FCTs as VC 0 credit and loses packets (the BR-5
hazard), a stopped source, a stalled VC, a late BC_LAST read and a credit
granted while withheld.

## What is not shown

- A map switch in the cycle of a BC frame's EDF: none of 100 requests
  landed there (`bc_faults_br1_switch`, a listed miss). The cause is not
  found.
- The lane-loss case into the router never delayed a message past the
  fault-free bound, so it checks delivery and the bound only.
- The lost-FCT figure depends on where the refresh stands (2.5 to 29.5 us
  across runs); at 2.5 us its planted check only just fails.
- Not built: corruption on the link out of the router, the lost FCT on three
  lanes, host messages in the fault scenarios. `bc_flood_rate` was never
  seen to fail. In the rate cases the latency is printed, not judged; one
  message measured 2,082 ns where the lane count at that moment is not
  known.
- Overtaking is judged in `bc_smoke` and `bc_overtake` only, since a message
  waiting for credit or behind four others may rightly let data pass.

## Rerun on the merged design

The testbench of dd73e5c on the RTL of eac59a1 (broadcast, the NACK-again
rule, 10-tap training, the reset leaves), each scenario once, seed 1:

| Scenario | Result | Figures |
|---|---|---|
| `bc_overtake` | pass | worst 1,949 ns on four lanes (bound 2,080) and 2,283 ns on three (bound 2,450), both patterns |
| `bc_flood` | pass | 3,598 messages, 7,217 copies, none lost, repeated or reordered; data in 1.600 to 1.610, out 1.407 to 1.414 Gb/s (floor 1.28); slowest VC 0.126 Gb/s (floor 0.080) |
| `bc_faults` | listed miss | NACKs taken at the BC word, data words and EDF 40, 64, 58, 28 times, the retry timer 1, 2, 1, 2; map switches 53, 31, 38 and **0**; 288 BC frames withdrawn, each message sent again next; corrupted frames 1,616 to 3,482 ns on four lanes (bound 5,000); lost BC FCT 15.55 us (38.08); lane lost 1,749 / 3,682 ns on four lanes (6,510) |
| `bc_stall`, `bc_legacy`, `bc_host`, `bc_reset_port`, `bc_reset_core` | pass | |
| `neg_broadcast`, `neg_bc_faults` | pass | exactly their 6 and 12 planted checks fail |
| `selftest_order`, `neg_selftest_order` | pass | |

`bc_reset_pin`, `bc_reset_rx`, `bc_reset_lane` and the `rate*_bc` cases
were not run again on the merged design. On it, `smoke`, `burst255`,
`selftest`, `reset_pin` to `reset_lane` and `neg_reset` pass; `bc_smoke` and
`smoke` pass in the CI run.
