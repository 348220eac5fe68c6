# Symbol decoders mapped in their own hierarchy (not adopted)

On ff52c63 seeds 1 and 3 missed clk_rx[2] on lane 8's symbol decoder, whose
register-to-register path from the symbol register to the sub-block lookup
registers was mapped 8 LUTs deep (`runs/2026-12-23-turn`). The lookup is a
function of 6 symbol bits, so 2 or 3 LUT levels would do. abc9 maps the
whole flat design against one depth target, the deepest clk_core logic, and
with area recovery it let the decoder grow to that depth.

The run kept each decoder (`dec8b10b_reg`) as a module of its own, so that
abc9 maps it against its own depth. The synthesis script read the design
with `read_slang ... --keep-hierarchy`, set `keep_hierarchy` on the twelve
decoder modules, ran `synth_ecp5 -nowidelut` as before and deleted the
`$scopeinfo` cells before writing the netlist. The RTL, the constraints
and `syn/pnr.sh` were those of 56cd517 (design of ff52c63).

Synthesis: 45,507 LUT4, 6,453 CCU2C, 34,002 flip-flops, 99 block RAMs
(45,415, 6,441, 34,014 and 99 on the flat read). The packed run and every
flow test passed.

    seed  clk_core  clk_tx  clk_rx[0]  clk_rx[1]  clk_rx[2]  hold  crossings
    1     74.99     165.84  161.76     181.26     164.31     -     -
    2     50.41     180.31  162.92     158.76     164.50     -     -
    3     78.27     166.89  158.55     173.52     164.34     pass  FAIL
    4     76.34     150.65  154.99     171.44     151.61     -     FAIL

Every receive clock met on every seed, and the worst clk_rx paths are now
lane control into the deskew FIFO flags (7 levels, 4.6 to 5.1 ns of
routing), not the decoder. clk_core got worse: seed 1 missed by 0.01 MHz,
and seed 2's timing-driven rip-up did not converge and the plain reroute
left 50.41 MHz. The crossing check failed on every lane queue: 33 data bits
cross where the row states 36. With the decoders kept apart, Yosys found
the three upper K flags of each lane word constant zero (every word carries
K flags 0000 or 0001), which it had not found on the flat read. That is not
a fault, but the row would have to say so.

The change was not adopted, because it traded two seeds missing clk_rx[2]
for two missing clk_core, one of them badly. The committed flow keeps the
flat read, and seeds 1 and 3 stay listed (README known issue 15). The
checks did not run on seeds 1 and 2, whose place and route failed, nor
hold on seed 4, whose crossing check stopped its target first.
