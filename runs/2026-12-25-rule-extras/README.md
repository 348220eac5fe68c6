# Lane init at the default timeout and QoS beside a priority VC

Two top-level scenarios were added in `tb/top/rule_extras.svh` for the parts
of the lane init and QoS repairs that `init_training` and `qos_reserved` did
not reach. `doc/testbench.rst` (Register and queue rules) gives their checks
and derives their bounds.

`init_training_default` leaves INIT_TIMEOUT at its reset value of 7,500
cycles (100 us) and holds the partner lanes of lanes 4 and 7 (port 1) in
STARTED sending INIT1 for 560 us, longer than the 0.55 ms that the
specification (Lane init) allows a partner to train. `qos_priority` gives
VC 2 of port 2 VC_PRIORITY 1 and offers it 0.4 Gb/s of 64-byte packets from
port 0, while port 1 overloads VCs 0, 1, 3, 4 and 5 at priority 0, with no
reservation.

Each scenario was run once, seed 1, preloaded taps, with the testbench of
1e1027a on the RTL of 8dcefa0 (before the repairs) and with the testbench of
98add74 on the repaired RTL of fe6e27b (merged at 5a9de28), four runs side by
side. The testbench of 1e1027a gave the same figures on the repaired RTL.
With that testbench and its twelfth scenario group, `init_training` and
`qos_reserved` still passed on the repaired RTL with the figures of
`runs/2026-12-25-rule-scenarios` (194 and 214 s wall).

## Before and after the repairs

| Check | 8dcefa0 | fe6e27b |
|---|---|---|
| `init_training_default_held` | fail: lanes 4 and 7 traced `01 06 06 06 05 06 06 06`, RELOAD_COUNT +1, LANE_STATUS 14 (CONNECTING, one failed attempt since the reload), EVENTS 003, 6 failed attempts each by 688 us | pass: trace `01`, LANE_STATUS 04 (CONNECTING), no failed attempt, reads done 526 us into the hold |
| `init_training_default_return` | fail: trace codes, reload and failed attempts as above; ACTIVE 0.867 us and the maps whole 1.35 us after the partner went on | pass: 559.9 us of INIT1 after leaving ACTIVE, ACTIVE 0.847 us (bound 1.2) and every map whole 1.35 us (bound 3.0) after the partner went on, trace `01 02`, REINIT_COUNT +1 |
| `qos_priority_shares` | fail: VCs 0 and 1 0 words, VC 3 1,853, VC 4 1,472, VC 5 192 (spread 1,853, allowed 128) | pass: 704 words each (spread 0) |
| `qos_priority_offered` | pass: VC 2 1,088 words (offered 1,088, floor 1,054) | pass: 1,088 words |
| `qos_priority_line` | pass: 1.693 Gb/s | pass: 1.695 Gb/s |

The drain checks passed in every run. On 8dcefa0 each held lane failed an
attempt about every 102 us of INIT1 and was reloaded from its protected copy
after the third, which is the behaviour that the lane init repair removed. The trace then held 16 entries,
whose SPI reads ran to 688 us, so the hold lasted 688 us there instead of
560 us and the condition that the reads end before 560 us failed as well.
On both designs the lanes came back within the same sub-microsecond time
once the partner went on, so the return bound alone does not tell the
designs apart.

On 8dcefa0 the single round-robin pointer is set to VC 2 at every pick of
VC 2, about once a frame at this load, so the next frame of the others went
to VC 3, then VC 4, and VCs 0 and 1 got none in the window.

## Bad inputs

The checks and conditions that passed on 8dcefa0 were each run once on a bad
input with the testbench of 98add74 on fe6e27b:

| `+rules_fault` | Bad input | Result |
|---|---|---|
| `init_late_partner` | the partner lane of lane 7 goes on 3 us after that of lane 4 | `init_training_default_return` fails: lane 7 ACTIVE 3.847 us (bound 1.2) and the maps whole 4.35 us (bound 3.0) after lane 4's partner went on; lane 4 0.847 us as without the fault |
| `qos_half_load` | port 1 at 0.6 Gb/s | `qos_priority_line` fails at 1.000 Gb/s; VC 2 1,088 words, the others 323 to 340 |
| `qos_unprioritised` | VC_PRIORITY 0 for VC 2 | `qos_priority_offered` fails at 768 words (floor 1,054); the six VCs get 768 to 832 words each |

The condition that each held lane received INIT1 for at least 550 us was
not run on a bad input.

## Wall time

| Run | Simulated | Wall |
|---|---|---|
| `init_training_default`, fe6e27b | 1,294.7 us | 264 s |
| `init_training_default`, 8dcefa0 | 1,432.8 us | 305 s |
| `init_training_default`, `init_late_partner` | 1,309.3 us | 257 s |
| `qos_priority`, fe6e27b | 955.1 us | 193 s |
| `qos_priority`, 8dcefa0 | 965.1 us | 208 s |
| `qos_priority`, `qos_unprioritised` | 955.1 us | 203 s |
| `qos_priority`, `qos_half_load` | 865.1 us | 158 s |

Four runs shared the machine at a time. A build of the testbench took about
21 minutes with two jobs.

## What is not shown

- INIT1 was held 560 us, just over the specification's 0.55 ms, and for no
  other length. Only two lanes of one port were held, and the router's lanes
  waited in CONNECTING, as in `init_training`.
- Only one priority level above 0 was run, on one VC, with no reservation,
  so a reserved VC at priority 0 beside a priority VC is not covered. With
  full load on the priority VC the other VCs would get nothing, which is
  what the rule says and is not checked.
- The floor of `qos_priority_offered` lies two packets below the offered
  load, so a shortfall of up to two packets in the window would pass.
- Each scenario ran with one seed, and `qos_priority` with one window.
