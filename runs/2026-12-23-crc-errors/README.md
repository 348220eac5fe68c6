# Words corrupted after their CRC: crc_errors and neg_crc_errors

## Why

Every partner fault of the top-level testbench was a symbol fault, which the
router's 8b/10b decoder flags before any CRC is checked, so no frame reached
the CRC-16 check with a mismatch and no control word failed its CRC-8 alone
(known issue 7 and the coverage list of 9700e8e). A line error that turns one
valid code into another is caught only by those CRCs.

## The change

b418655 lets the partner's link layer alter a data word, an EDF, or an ACK
or FCT inside a frame after its CRC was taken and before the lane codes it.
4bdf87c adds the scenarios and makes the event check count CRC_ERRORS and
NACKS_SENT against the frames the partner corrupted. 430517b raises the wait
for each round of faults from 200 to 1,000 us, because the first round took
181 us.

## The run

`tb/top/run.sh crc_errors neg_crc_errors smoke bit_errors`, four side by
side, testbench of 430517b, design of 9700e8e, on a machine shared with a
release run:

    == PASS crc_errors (634 s wall)
    == PASS neg_crc_errors, negative: neg_crc_errors_p0_crc_count neg_crc_errors_p0_events neg_crc_errors_p0_resend neg_crc_errors_scoreboard failed as planted (329 s wall)
    == PASS smoke (398 s wall)
    == PASS bit_errors (255 s wall)

From the crc_errors log, port 0 (ports 1 and 2 give the same counts):

    PASS crc_errors_p0_crc_count: CRC_ERRORS of port 0 up by 12, 12 words corrupted by the partner
    PASS crc_errors_p0_resend: NACKS_SENT up by 12, 12 NACKs received by the partner, 12 of the 12 corrupted frames resent (20 frames resent in all), retry timeouts 0 at the partner and 0 at the router, 0 CRC errors at the partner
    PASS crc_errors_rate: after the faults: in  1.812 +- 0.006, 1.814 +- 0.006, 1.819 +- 0.006; out  1.822 +- 0.005, 1.817 +- 0.005, 1.820 +- 0.005 Gb/s
    PASS crc_errors_scoreboard: 3028 packets received, 0 lost within reset windows (0 of them to a port without lanes, within DISCARD_COUNT), 0 errors, 0 spi errors

| Per port | Before | crc_errors | neg_crc_errors (port 0) |
|---|---|---|---|
| Words corrupted after the CRC (data, EDF, ACK or FCT) | none possible | 4, 4, 4 over VCs 0 to 7 | 4 data, CRC-16 taken over them |
| CRC_ERRORS | 0 | 12 | 0 (check fails as planted) |
| NACKS_SENT | 0 | 12 | 0 (check fails as planted) |
| SEQUENCE_ERRORS | 0 | 8 | 0 |
| SYMBOL_ERRORS, trace entries | 0 | 0 | 0 |
| Scoreboard errors | 0 | 0 | 4 (check fails as planted) |

## Not checked

The full coverage run was not repeated. A line-coverage build of 692e808
(`TB_DEFINES=--coverage-line`) running `crc_errors` alone, 725 s of CPU,
reached the CRC mismatch lines that the coverage list of 9700e8e gives as
uncovered:

     875168             commit = 1'b1;
     000824           else begin
     000824             crc_error   = 1'b1;
     000824             nack_needed = 1'b1;

The malformed-header lines of the same row (link_rx.sv 291, link_rx_vc.sv
185-187) stayed at zero. Only one corrupted frame per port is in flight at a
time, so a corrupted resend, two corrupted frames in one window, a corrupted
SDF, NACK or LINK_RESET, and an ACK or FCT corrupted between frames, which
the receiver ignores, are not run. SEQUENCE_ERRORS is only bounded, at 24
per corrupted frame. The negative case plants only data words; the
control-word faults share its checks.
