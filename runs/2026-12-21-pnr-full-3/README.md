# Whole image with lane reset leaves, seeds 1 to 4

`make synth` and `syn/pnr.sh` on seeds 1 to 4 side by side, at commit c0a3ab3
(the working tree then differed only in documents and self-test files that
synthesis does not read). Flow as in `syn/pnr.sh` at cf02b2f (`--placer static
--router router2`). Two more exploratory runs added `--tmg-ripup` on seeds 1
and 2, without writing a routed netlist.

Changes measured against the runs at 5250ee5 and edffade: each lane's receive
and transmit logic takes its reset from leaf registers placed with their loads;
the lane FIFO's write level is registered; the striper registers the lanes'
ACTIVE flags; the crossbar's grant register is kept apart from the arbiter's
tag register; the EDF takes its CRC bytes from the CRC register; the first
decoder stages run without an enable.

## Resources

38,562 LUT4, 5,414 CCU2C (about 49,390 LUT4), 28,837 FF, 99 block RAMs.

    Info:         TRELLIS_COMB:   55960/  83640    66%
    Info:           TRELLIS_FF:   28837/  83640    34%
    Info:               DP16KD:      99/    208    47%

## Timing

| Clock | Target | Seed 2 | Seed 3 | Seed 4 | Seed 2, `--tmg-ripup` |
|---|---|---|---|---|---|
| clk_core | 75 | 72.32 fail | 60.56 fail | 78.98 | 77.21 |
| clk_tx | 150 | 144.80 fail | 111.98 fail | 120.05 fail | 150.81 |
| clk_rx[0] | 150 | 150.06 | 154.34 | 159.34 | 151.68 |
| clk_rx[1] | 150 | 158.81 | 164.12 | 167.28 | 159.69 |
| clk_rx[2] | 150 | 155.93 | 145.26 fail | 159.90 | 160.18 |
| clk_osc | 25 | 146.33 | 158.13 | 134.05 | 146.33 |

Figures in MHz. Seed 1 did not finish: router2 was still at 34 overused wires
after 106 iterations (47 minutes) and was stopped. Router2 took 275 to 355 s on
the others.

The receive clocks now pass on seeds 2 and 4, and clk_core on seed 4. Seed 2
with `--tmg-ripup` met every clock on the same netlist on which plain router2
missed clk_tx and clk_core, so timing-driven rip-up is part of the flow from
here on.

## Remaining paths

clk_tx: with the lane copies now placed at their lanes, the single
synchronizer in the clock block feeds lanes on both sides of the die:

    Info:   clk-to-q  0.40  0.40 Source clocks.rst_tx_TRELLIS_FF_Q.Q
    Info:    routing  8.25  8.64 Net rst_tx (27,9) -> (90,68)
    Info:                          Sink g_lane[8].lane_rst_tx_TRELLIS_FF_Q.LSR

Fix: each lane synchronizes its transmit and receive resets from their
asynchronous sources instead of from the clock block's synchronizer.

clk_core, seeds 2 and 3: the register file's address, merged by synthesis with
the routing table's read address, runs from the register file across the die
to the table and on through the decode:

    Info:   clk-to-q  0.40  0.40 Source registers.access_address_TRELLIS_FF_Q_3.Q
    Info:    routing  4.92  5.32 Net rt_address[5] (72,14) -> (33,56)

Fix: the register file decodes the region into registers in a cycle between
accept and access, and keeps rt_address apart from access_address.

clk_rx[2], seed 3: lane init's training state machine, seven LUT levels from
its own registers.

## Not checked

Hold time, the routed bounds of the crossings, and the pin timing. No bitstream
was packed.
