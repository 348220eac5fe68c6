# Each unit alone, out of context

`make ooc` at commit d784eb3, seeds 1 and 2. Each unit is synthesized alone
with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5
--out-of-context --placer static` on the LFE5U-85F, at 200 MHz for logic in
clk_rx and clk_tx (150 MHz in the device) and 100 MHz for logic in clk_core
(75 MHz), so that each keeps about a third in hand for the whole image.

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| lane receiver (lane_rx_fabric) | clk_rx | 200 | 219.6 | 236.4 |
| lane transmitter (lane_tx_fabric) | clk_tx | 200 | 260.6 | 265.1 |
| lane transmitter (lane_tx_fabric) | clk_core | 100 | 243.5 | 243.0 |
| lane init | clk_core | 100 | 139.5 | 151.1 |
| multi-lane layer | clk_rx | 200 | 256.2 | 240.7 |
| multi-lane layer | clk_core | 100 | 114.9 | 111.4 |
| crossbar | clk_core | 100 | 130.4 | 130.8 |
| register file | clk_core | 100 | 127.7 | 120.8 |
| lane supervisor | clk_core | 100 | 252.4 | 236.8 |
| SPI slave | clk_core / clk_osc | 100 / 33 | 374.4 / 195.5 | 325.4 / 197.8 |
| link receiver | clk_core | 100 | 117.9 | 119.8 |
| link layer | clk_core | 100 | 104.0 | 104.8 |
| self-test unit | clk_core | 100 | 113.4 | 125.7 |

Figures in MHz; every unit meets its target on both seeds. The link layer
has the least margin; on seed 1 its worst path runs from the framer's frame
table index through the issue decision to the TX VC buffers' read pointers.
Out of context the lane receiver has 837 logic cells and 450 flip-flops,
the register file 5,304 and 2,478, and the self-test unit 755 LUT4, 123 CCU2C
and 452 flip-flops.

The changes after d784eb3 (training's sync state a cycle late, the grant off
the VC buffers' read addresses, the routing table's registered host
address) were not run out of context; they are in the whole-image runs.
