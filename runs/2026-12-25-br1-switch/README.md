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

The suite takes about a minute and is not in `tests/unit/run_all.sh`, so CI
does not run it.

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
