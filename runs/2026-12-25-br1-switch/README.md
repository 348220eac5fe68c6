# BR-1 at the top level: why no map switch meets the EDF of a BC frame

`bc_faults_br1_switch` asks for map-switch resend requests taken at each of
the four words of first-time BC frames. Over every run so far it saw none at
the EDF (37, 35, 28, 0 on f2b613b and 53, 31, 38, 0 on eac59a1), while NACKs
and the retry timer did land there. The zero is a property of the link
layer, not of the scenario's timing, and no stimulus at the pins can change
it.

## Cause

The receiver (Link layer, Receiver) answers a switch of its receive map with
NACK(E) at once and a resend from base. Both requests are registered in
`link_rx` from the same `word_switch`:

    rtl/link/link_rx.sv:419   assign nack_now = up && (word_switch || word_reported || ...) || nack_again;
    rtl/link/link_rx.sv:444   nack_request   <= nack_now && !session_clear;
    rtl/link/link_rx.sv:446   resend_request <= up && word_switch && !session_clear;

so `resend_request` is never high without `nack_request` in the same cycle.
In `link_tx` the NACK request enters `nack_wanted`, which is the first choice
of the select stage once the link runs, ahead of every frame word:

    rtl/link/link_tx.sv:566   assign nack_wanted    = nack_pending || nack_request;
    rtl/link/link_tx.sv:654   end else if (running && !clearing) begin
    rtl/link/link_tx.sv:655     if (nack_wanted) begin
    rtl/link/link_tx.sv:656       pick       = NACK;
    rtl/link/link_tx.sv:723   pick                = EDF;   (a later branch of the same chain)

A cycle with a switch request therefore selects the NACK, a LINK_RESET word
or nothing (when the multi-lane layer takes no word, or in a session clear).
It never selects the EDF. The request sets `abort` (line 840) for the frame still active, so
a first-time BC frame whose EDF was due ends with an EDF_ABORT after the NACK
and is withdrawn whole, as the BR-1 rule wants. The monitor of `bc_faults`
counts such a request at the second data word, because that is the last word
the frame had selected. The request "in the EDF's cycle" exists only for
NACKs received and for the retry timer.

The unit bench `bc_link` (case `withdraw`) sweeps its request through
`ml_rx_switch` as well, so it never reached the EDF's cycle either. The
transmit pipeline model `pipe_bc` puts an abstract request in every cycle of
a BC frame, including the EDF's.

## Proof

`tests/unit/link_switch_proof/run.sh` runs SymbiYosys on `link_layer` with
every input free, the RAM read data included, so the multi-lane layer may
switch and stall at any phase. Two assertions are bound into the link
halves: `rx_nack_with_switch` (a switch request comes with its NACK request)
and `tx_no_edf_with_switch` with its BC form `tx_no_bc_edf_with_switch` (no
EDF selected in a cycle with a switch request). A cover shows that a switch
request does reach a first-time BC frame with its EDF due.

| Task | Design | Result |
|---|---|---|
| `prove` | `rtl/` of 8ad46e8 | pass, proved by k-induction within depth 4 (7 s) |
| `reach` | `rtl/` of 8ad46e8 | `tx_switch_at_bc_edf_due` reached at step 15, the select stage picking the NACK |
| `rx_no_nack` | `word_switch` removed from `nack_now` | `rx_nack_with_switch` fails at step 8 |
| `tx_nack_late` | `nack_request` removed from `nack_wanted` | `tx_no_bc_edf_with_switch` fails at step 15 |

The suite takes under a minute. It joined the unit suites, and with them
CI, in 5d81a2c.

## Trace

The testbench of 8ad46e8 was built with a temporary monitor on each link
transmitter and a sweep of map switches alone (the switch part of
`bc_withdraw_sweep`, 2,000 us, seed 1). Neither is committed. The run took
7 min 49 s wall for 2,724 us. The scenario's own classes gave 47, 31, 23 and
0. By the word that was due when the request was taken:

| Word due | NACK selected | nothing selected (multi-lane layer not ready) | EDF selected |
|---|---|---|---|
| first data word | 34 | 13 | |
| second data word | 24 | 7 | |
| EDF | 17 | 6 | 0 |

No cycle had a switch request without a NACK request. 207 BC frames were
withdrawn and each message was seen again as the next first-time BC frame,
with no error. Two of the 23 requests with the EDF due:

    746.633 us port 1 switch request: frame seq 133 issued 2, word due EDF, advance 1, pick NACK, nack_request 1
    746.647 us port 1   +1: advance 0 pick NONE frame_active 1 issued 2 abort 1
    746.687 us port 1   +4: advance 1 pick ABORT frame_active 1 issued 2 abort 1
    746.713 us port 1   +6: advance 1 pick SDF frame_active 0 issued 2 abort 0

    912.833 us port 2 switch request: frame seq 203 issued 2, word due EDF, advance 1, pick NACK, nack_request 1
    912.847 us port 2   +1: advance 1 pick ABORT frame_active 1 issued 2 abort 1

## What it means for the check

`bc_faults_br1_switch` cannot pass on this design, whatever the phase of the
lane cut or the number of lanes, and it stays a listed miss (known issue 18)
with its expectation unchanged. The case it looks for at the EDF is covered
by `bc_faults_br1_withdraw`, since every switch request with the EDF due
(23 in the trace run) must and did end its frame with an EDF_ABORT.

## Restated check, tried and not committed

Restated, the check would ask for map-switch requests with each of the first
data word, the second data word and the EDF due (positions 1 to 3 of the
monitor), and for none in the EDF's cycle. A copy of the testbench of
8ad46e8 with that rule, outside the repository, ran `bc_faults` once, seed 1:

| Run | `bc_faults_br1_switch` | Scenario |
|---|---|---|
| restated rule | pass, 5, 1, 2, 0 (the sweep ends after one round) | pass, 31 checks, 424 s wall |
| restated rule, `+switch_edf_plant` (every request with the EDF due also counted in the EDF's cycle) | fail, 53, 31, 38, 38 | fail, that check alone, 692 s wall |

The planted run kept the full 2,000 us sweep, and its other figures (NACKs
40, 64, 58, 28, retry timer 1, 2, 1, 2, switches 53, 31, 38 before the
plant's copies, 288 frames withdrawn) equal those of the rerun on eac59a1
in `runs/2026-12-24-bc-toplevel`, so the committed check still
sees what it saw there. Ending the sweep at the first hit of each word leaves
a thin sample, so the restated check would also want a minimum count or the
whole sweep.

## What is not shown

- The committed `bc_faults` was not run again as it stands. Its figures are
  those of `runs/2026-12-24-bc-toplevel` and
  `runs/2026-12-25-repair-layout`, and the planted run above reproduces
  the request figures of the rerun on eac59a1.
- The proof covers the link layer alone, with the RAMs' read data free. It
  says nothing about the multi-lane layer beyond allowing it every
  behaviour at the link layer's ports.
- The restated check is not committed, and `neg_bc_faults` was not run
  with it.

## Restated check committed beside the listed one

`bc_faults_br1_switch` stays as it was, a listed miss. Beside it,
`bc_faults_br1_switch_due` classes every map-switch request taken during a
first-time BC frame by the word due, read from `frame_issued` of
`link_tx` (0 the first data word, 1 the second, 2 the EDF), and counts the
cycle in which the EDF is selected apart. It passes when each word was due
at 10 requests or more, the EDF's cycle saw none, and every frame with such
a request ended with an EDF_ABORT and was followed by a first-time BC frame
with the same sequence number, retry write address and message. The switch
sweep now also runs until this check is covered, which changes nothing while
the EDF's cycle stays empty. The minimum is derived in the testbench
document.

`neg_bc_faults` gained a switch sweep (`neg_bc_br1_due`) in which every
request with the EDF due is also counted in the EDF's cycle, and its
request-free sweep now also yields `neg_bc_br1_idle_switch_due`. Both are
in the run script's planted set, which grows from 12 to 14 checks.

Build and runs on the testbench of this branch, seed 1, `bc_faults` and
`neg_bc_faults` side by side. Each build took 15 min on two cores.

| Run | Check | Figures | Result |
|---|---|---|---|
| `bc_faults` | `bc_faults_br1_switch` | 53, 31, 38, 0 | fail, listed |
| | `bc_faults_br1_switch_due` | due 53, 31, 38, EDF's cycle 0, 122 frames withdrawn and sent again next | pass |
| | `bc_faults_br1_withdraw` | 288 frames withdrawn, 0 errors | pass |
| | scenario | 1 of 32 checks failed at 4061.1 us | miss as listed, 834 s and 751 s wall (first and second build) |
| `neg_bc_faults` | `neg_bc_br1_due_switch_due` | due 48, 38, 35, EDF's cycle 35 (the planted copies), 121 frames withdrawn and sent again next | fail, planted |
| | `neg_bc_br1_due_withdraw` | 221 frames withdrawn, 0 errors | pass |
| | `neg_bc_br1_idle_switch_due` | 0, 0, 0, no frame withdrawn | fail, planted |
| | scenario | 14 of 35 checks failed at 18856.3 us, exactly the planted set | pass as a negative case, 3296 s and 3014 s wall |

    PASS bc_faults_br1_switch_due: map-switch requests with the first data word due 53, second data word 31, EDF 38 (at least 10 each), in the EDF's cycle 0, in the BC word's cycle or with the EDF_ABORT due 0; 122 frames withdrawn, 122 sent again next with their number, start and message, 0 cut by a session clear or the window's end, 0 errors, first: none

The counts by the word due equal the scenario's own classes at the BC word
and both data words, since no switch found the EDF_ABORT already due, and
they reproduce the rerun on eac59a1. The other 166 withdrawn frames were
withdrawn for NACKs and the retry timer.

The first build printed the new verdict's figures as a long number, because
Verilator took a format string built by concatenation for an integer. The
counts were read from the columns that followed. The verdict now joins one
`$sformatf` per part, and the second build printed the line above with the
same counts (751 s wall against 834 s for the first). `neg_bc_faults`
failed exactly its 14 planted checks on both builds (3296 s and 3014 s
wall, with up to three simulations of this branch and other jobs on the
machine), and the second printed:

    FAIL neg_bc_br1_due_switch_due: map-switch requests with the first data word due 48, second data word 38, EDF 35 (at least 10 each), in the EDF's cycle 35, in the BC word's cycle or with the EDF_ABORT due 0; 121 frames withdrawn, 121 sent again next with their number, start and message, 0 cut by a session clear or the window's end, 0 errors, first: none

What is not shown: the BC credit of a withdrawn frame is not compared
directly, only through the message leaving again. The minimum rests on
the counts of the earlier runs and this one, and no other seed was run.
