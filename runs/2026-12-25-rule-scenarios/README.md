# Four rules at the top level: lane init under INIT1, QoS round robin, register decode, BC drops at a port reset

Four top-level scenarios were added, one for each rule that the design of
8dcefa0 broke at its pins and registers. `tb/top/register_rules.svh` holds
them and `doc/testbench.rst` (Register and queue rules) gives their checks.
The partner model gained `hold_started`, which keeps a lane in STARTED
sending INIT1 as a lane that trains does, a count of data words per VC, and
scoreboard figures of the messages each port missed by source.

Each scenario was run once, seed 1, preloaded taps, four side by side: with
the testbench of c6d1c4f on the RTL of 8dcefa0, and with the testbench of
721275c on the repaired RTL of fe6e27b (merged at 5a9de28). A scenario took
126 to 231 s of wall time and 940 to 1,260 us of simulated time.

## Before and after the repairs

| Check | 8dcefa0 | fe6e27b |
|---|---|---|
| `init_training_held` | fail: lanes 6 and 8 traced `01 06 06 06 05 06 06 06`, RELOAD_COUNT +1, LANE_STATUS 31 (left failed, WAIT), EVENTS 003, 73 failed attempts in 347 us | pass: trace `01`, LANE_STATUS 04 (CONNECTING), no failed attempt in 184 us of INIT1 |
| `init_training_return` | fail: as above, then `02` | pass: every lane ACTIVE 2.0 us after the partner went on, trace `01 02`, REINIT_COUNT +1 |
| `qos_reserved_vc3_shares` | fail: VCs 0 to 2 384 words each, VC 4 896, VC 5 640 (spread 512, allowed 128) | pass: 448 to 512 words (spread 64) |
| `qos_reserved_vc3_reserved` | pass: VC 3 1,989 words (floor 1,211) | pass: 2,440 words |
| `qos_reserved_vc1_shares` | fail: VC 2 768, VC 3 512, VCs 0, 4 and 5 384 (spread 384) | pass: 448 to 512 words (spread 64) |
| `qos_reserved_vc1_reserved` | pass: VC 1 2,304 words | pass: 2,304 words |
| `qos_reserved_*_line` | pass: 1.719 and 1.741 Gb/s | pass: 1.743 and 1.741 Gb/s |
| `register_decode_scratch` | fail: SCRATCH a5c3691e after a5c3691e was written to 0x02B to 0x0EB, each of which read a5c3691e | pass |
| `register_decode_regions` | pass | pass |
| `register_decode_unmapped_zero` | fail: 112 of 1,913 addresses read nonzero, first 0x020 read 534b5231 (ID) | pass |
| `register_decode_mapped_kept` | fail: 117 of the reads of 473 mapped registers changed, first EVENTS | pass |
| `register_decode_links` | fail: 28 lane exits and 6 link resets at the partners | pass |
| `bc_reset_drops_transmit` | fail: 4 messages held for port 2, BC_DROPPED of port 2 +2 | pass: +4 |
| `bc_reset_drops_receive` | fail: 8 messages in port 1's receive BC queue, BC_DROPPED of port 1 +2 | pass: +8 |

The drain checks and the broadcast scoreboard passed in every run. On
8dcefa0 the supervisor reloads each held lane after three failed attempts
and leaves it failed after three more, as the fault was reported. The reload
shows only because the scenario writes the held lanes' protected copies:
the preload leaves them invalid, and a first run without that write traced
six 0x06 entries and no reload. With the reservation on VC 3, VCs 4 and 5
took 14 and 10 frames in the six periods against 6 for each of VCs 0 to 2,
and with it on VC 1, VCs 2 and 3 took 12 and 8 against 6 for the others.

## Bad inputs

The checks that passed on 8dcefa0 were each run once on a bad input with the
testbench of 721275c on fe6e27b:

| `+rules_fault` | Bad input | Result |
|---|---|---|
| `qos_half_load` | ports 0 and 1 at 0.6 Gb/s each | `_line` 1.200 Gb/s and `_reserved` 544 words fail in both cases, `_shares` passes (544 words each) |
| `qos_unreserved` | no reservation written | `_reserved` fails in both cases (768 words); the six VCs get 16.2% to 17.6% each |
| `decode_mapped_sample` | VC_PRIORITY of port 0 (0x101) as the port sample | `register_decode_regions` fails, 0x101 read 0000691e |

## Existing scenarios

`smoke` passed with the partner change on 8dcefa0 (604 s wall) and on
fe6e27b (702 s). `bash tb/top/check_run.sh` judged every case as expected.

`register_sweep` failed in the same way on both designs, so its failure is
older than these changes:

    FAIL register_sweep_readback: 4 mismatches, first: 005 after writing ffffff81 read 00000181, expected 00000081

The sweep still expects the map from before broadcast: EVENT_ENABLE of 8
bits where EVENTS now has bit 8, and probably a zero at port offset 0x05,
which is now BC_CONTROL (three ports, which would make the four). It is not
changed here.

## What is not shown

- The router's lanes reached CONNECTING within a few words of STARTED, so
  the rule is shown in CONNECTING only. Only INIT_TIMEOUT 200 was run, not
  the default with a hold of 0.55 ms.
- Picks for a higher VC_PRIORITY are not exercised: every VC has priority 0.
- Only six SPI addresses outside the SCRATCH images were written over the
  pins. The sweep runs on the register bus inside the core, over every
  unmapped address below 0x800 and 340 images above it, not the whole
  15-bit space.
- By the counts of the receive case (18 messages sent by partner 1, 8 held
  for port 2, 8 dropped), one message waited in the crossbar's middle and
  one in port 1's edge register at the reset, and both were delivered. A
  drop from the edge register is therefore not shown.
