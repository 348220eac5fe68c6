# Seeds 1 to 4 with the NACK rule that ends at SDF E

The receiver change of e706041 (an SDF numbered E ends the outstanding NACK,
a marked NACK is never outstanding) adds one flip-flop input term to each
link receiver. Synthesis of that RTL gives 45,506 LUT4, 6,437 CCU2C, 34,014
flip-flops, 305 LUT RAM cells and 99 block RAMs (45,415 LUT4 and 6,441 CCU2C
on ff52c63). `make seeds` ran seeds 1 to 4 side by side on a machine that
also ran four other simulations and the message model, with the flow of
2186123 (half-die regions and the flip-flop gutter).

| Seed | clk_core | clk_tx | clk_rx[0] | clk_rx[1] | clk_rx[2] | Hold and crossings | Result |
|---|---|---|---|---|---|---|---|
| 1 | 79.29 | 159.13 | 148.90 | 159.92 | 161.73 | not run | clk_rx[0] missed |
| 2 | 80.53 | 174.98 | 166.28 | 158.48 | 167.06 | pass, least hold 0.077 ns (clk_core) | every clock met |
| 3 | 75.69 | 164.20 | 159.80 | 170.53 | 169.00 | pass, least hold 0.081 ns (clk_core) | every clock met |
| 4 | 74.60 | 166.64 | 155.55 | 169.95 | 176.65 | not run | clk_core missed |

Figures in MHz against 75 (clk_core) and 150. On ff52c63 the same flow gave
clk_core 76.68, 77.56, 75.19 and 80.08 MHz, with clk_rx[2] missed on seeds 1
and 3 (126.47 and 141.10 MHz).

Seed 4, committed since dd13a46, now misses clk_core by 0.4 MHz, so the
committed seed becomes 2, which meets every clock with clk_core at 80.53 MHz,
above the 78.75 MHz that the 5% margin for the broadcast change asks. Seed 3
meets every clock with 0.9% margin on clk_core. The worst clk_core paths are
80 to 87% routing: on seeds 2 and 4 from port 1's link receive word register
to its sequence-error event (10.2 and 11.4 ns of routing), on seeds 1 and 3
around the lane 8 initialisation and loss-of-signal state (10.4 and 11.0 ns).
Seed 1's clk_rx[0] path runs inside lane 1's receive fabric, from its valid
flag through the hunt and training compare (6.72 ns).

Hold on seed 2 under the assumed clock-tree skew:

    clock      network     pins crossing  slack ns divides   no skew ns  result
    clk_osc    global       818       47     0.270 device         0.359  pass
    clk_core   global     63799      731     0.077 quadrant       0.317  pass
    clk_tx     global      7578      645     0.214 quadrant       0.359  pass
    clk_rx[0]  global      7020      148     0.081 quadrant       0.359  pass
    clk_rx[1]  global      7020      148     0.081 quadrant       0.359  pass
    clk_rx[2]  global      7020      148     0.198 spine          0.359  pass

`placement.png` is the placement of seed 2. `scripts/floorplan_report.py` on
its routed netlist gives the unit boxes and path lengths now in the
floorplan document.
