# Self-test checkers of every port at the top level: selftest

## Why

The top-level `selftest` scenario checked the generators of all three ports,
but only port 2's checker saw generator packets, because port 2 was looped
onto itself at its pins and the partner model could not send self-test
packets. The checkers of ports 0 and 1 were run only in their unit benches
(known issue 13).

## The change

780291d lets a partner send back every packet it receives on one VC on
another VC, unchanged and in order, under its own credit and retry rules, and
capture a VC outside the scoreboard. 0097444 adds a second phase to
`selftest`: port 2 is joined to its partner, every partner loops VC 5 back on
VC 6, each checker watches VC 6, the crossbar forwards the checked packets to
VC 7 of the next port, and ordinary traffic runs on VCs 0 to 4. One word is
altered in each partner's loop in turn. 6a7ae98 adds the last two planted
variants. The first phase and its 18 checks are unchanged.

## The runs

`tb/top/run.sh selftest`, testbench of 0097444 and of 6a7ae98, design of
9700e8e, on a machine shared with other builds and runs (load about 20 on 15
cores):

    == PASS selftest (350 s wall)                                   0097444
    == PASS selftest (285 s wall)                                   6a7ae98

From the log of 6a7ae98:

    PASS selftest_loop_p0_plant: 1 word altered by partner 0; SELFTEST_ERRORS 0 to 1 (ports 1 0 0 after), EVENTS 00 to 80, TRACE_LEVEL 1024 to 1024, CRC_ERRORS 0 to 0
    PASS selftest_loop_p1_arrival: 211 packets back at the checker of 211 sent and 211 looped by the partner, 0 words left over, hash 04e15171 against the partner's 04e15171; 1 words differ (first: packet 110 word 3: 3bb9b553 arrived, 3bb9b753 sent), planted at packet 110 word 3
    PASS selftest_loop_p2_counts: SELFTEST_PACKETS 24 and SELFTEST_ERRORS 1 for 24 packets checked and 1 word planted; strobes 24 and 1, error at 2396.240 us, corrupted word at 2396.213 us
    PASS selftest_loop_p0_forwarded: partner 1 captured 949 packets and 16133 words on VC 7, hash 6f577f6f, of 949 packets and 16133 words from checker 0, hash 6f577f6f; NO_ROUTE_COUNT0 up by 0, DISCARD_COUNT1 up by 0
    PASS selftest_scoreboard: 1462 packets received, 47 lost within reset windows (0 of them to a port without lanes, within DISCARD_COUNT), 0 errors, 0 spi errors
    PASS selftest: 35 checks at 2790.3 us

| Per port, second phase | Port 0 | Port 1 | Port 2 |
|---|---|---|---|
| Packet length | 64 bytes | 257 bytes | 2,044 bytes |
| Packets generated, looped and checked | 949 | 211 | 24 |
| SELFTEST_PACKETS over SPI | 949 | 211 | 24 |
| SELFTEST_ERRORS over SPI, words altered | 1, 1 | 1, 1 | 1, 1 |
| Packets captured at the next partner (port) | 949 (1) | 211 (2) | 24 (0) |

| Scenario | Checkers fed with generator packets at the top level | Checks |
|---|---|---|
| `selftest` before (c6314a8) | port 2 only, through its own pins | 18 |
| `selftest` after (6a7ae98) | every port, through its partner, then the crossbar | 35 |

The planted variants (`TB_ARGS=+selftest_fault=...`), each run once:

    no_loop_plant      (0097444)  FAIL selftest: 9 of 35 checks failed   plant, arrival and counts of ports 0, 1 and 2
    loop_wrong_route   (0097444)  FAIL selftest: 3 of 35 checks failed   selftest_loop_p0_forwarded, selftest_loop_drained, selftest_scoreboard (949 errors)
    loop_traced_event  (6a7ae98)  FAIL selftest: 1 of 35 checks failed   selftest_loop_p0_plant (EVENTS 00 to 91)
    loop_length_off    (6a7ae98)  FAIL selftest: 1 of 35 checks failed   selftest_loop_p1_generator (206 departures)

Every other scenario that runs through the partner's delivery and launch
paths behaves as before when the new keys are not set. These were run on the
build of 0097444, eight side by side, and passed with the check counts they
had before:

    == PASS smoke (578 s wall)
    == PASS neg_events (558 s wall)
    == PASS crc_errors (805 s wall)
    == PASS neg_crc_errors, negative: neg_crc_errors_p0_crc_count neg_crc_errors_p0_events neg_crc_errors_p0_resend neg_crc_errors_scoreboard failed as planted (485 s wall)
    == PASS reset_port (445 s wall)
    == PASS credit_withhold (460 s wall)
    == PASS clockstop (674 s wall)
    == PASS lanekill (627 s wall)

## Not checked

The trace holds 1,024 entries from the first phase's invalid-route discards
when the plants run, so a trace entry for a self-test error could show only
as EVENTS bit 4. The interface reference promises none, and none appeared.
No checker is fed at the top level with a lost, repeated or reordered packet,
so the tag check runs only in the unit bench. Each checker sees only its own
port's generator, because a packet keeps its destination and so its route at
every port it passes. The other 30 scenarios, the rate cases among them, and
`make coverage` were not run on this testbench.
