# Whole image with the self-test units, seeds 1 to 4

Synthesis and `syn/pnr.sh` on seeds 1 to 4 side by side, on commit e157040:
the image of `runs/2026-12-21-pnr-full-4` plus the three self-test units,
the link receiver's parity check a cycle later, per-port forwarded clock run
registers, and local copies of the lane and link settings. Flow as in
`syn/pnr.sh` (`--placer static --router router2 --tmg-ripup`).

## Resources

41,763 LUT4, 5,815 CCU2C (about 53,390 LUT4), 30,747 FF, 99 block RAMs.

    Info:         TRELLIS_COMB:   60295/  83640    72%
    Info:           TRELLIS_FF:   30747/  83640    36%
    Info:               DP16KD:      99/    208    47%

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 79.68 | 73.28 fail | 74.90 fail | stopped |
| clk_tx | 150 | 172.09 | 184.54 | 181.55 | |
| clk_rx[0] | 150 | 150.60 | 163.83 | 158.63 | |
| clk_rx[1] | 150 | 148.65 fail | 145.35 fail | 159.90 | |
| clk_rx[2] | 150 | 156.59 | 154.70 | 166.89 | |
| clk_osc | 25 | 146.33 | 134.25 | 140.06 | |

Figures in MHz. No seed met every clock. Seed 4 still had 75 arcs failing
timing after 434 router iterations and was stopped. The clk_tx figures rose
by 10 to 60 MHz against the previous run: the forwarded clocks' run
registers no longer cross the die.

## Remaining paths

clk_rx[1], seeds 1 and 2: from the comma alignment's sync state into lane
training's state machine in lane 7, six LUT levels. Fix: training takes the
sync state a cycle late, with the forced hunt remembered for that cycle.

clk_core, seed 2: the crossbar's grant into port 0's link receiver, through
the grant's VC select and the VC buffer's start, to the block RAM read
address (12.0 ns of the 13.65 ns in routing):

    Info:   clk-to-q  0.40  0.40 Source switch_fabric.g_port[0].port_edge.grant_vc_TRELLIS_FF_Q_2.Q
    Info:    routing  0.65  1.04 Net xin_grant_vc[1] (78,37) -> (78,38)

Fix: a VC waiting for its grant already reads its first payload word, since
the header leaves from the registered copy, so the grant no longer reaches
the read address.

clk_core, seed 3 (by 0.03 ns): the host's read of the routing table, from the
register file's rt_address through the LUT RAM banks and their 16-way select
to the table's answer register, 11.7 ns of it in routing. Fix: the table
reads through its own registered address, and the answer comes two cycles
after the address instead of one; the register file waits a cycle more for
it.

## Not checked

Hold time, pin timing and the crossings; no seed wrote a routed netlist.
