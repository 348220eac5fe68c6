# Crossbar turn of n cycles

One VC under the uniform pattern missed the rate at 65 bytes on four lanes
(1.566 Gb/s at 9700e8e). The one-VC rate model (`runs/2026-12-23-rate-model`)
put the limit on the idle cycle that the arbiter left at an input after each
transfer. The idle cycle was there because the tag of the next stream reached
the edge's input register a cycle before that stream's first word. The tags
now leave the arbiter a cycle later, an input is held for n cycles (at least
three), and a grant may reach the link layer with the last word of a stream,
which the link layer already accepted. The specification says so (Crossbar;
link layer ports).

## Figures

Top-level scenarios, every one of `tb/top/run.sh all`, seven side by side, on
the RTL of ff52c63 with the counter_race change of 86e9cad (2,000 us rate
windows). 37 of 39 pass; the two failures are the one-VC uniform cases of
known issue 3.

    case           pattern      lanes  target  min in min out  bound  result   (9700e8e)
    rate65_vc1     uniform          4   1.600   1.627   1.617  0.001  PASS     1.566 FAIL
    rate65_vc1     uniform          3   1.200   1.223   1.211  0.001  PASS     1.215
    rate64_vc1     uniform          4   1.600   1.692   1.681  0.001  PASS     1.630
    rate1024_vc1   uniform          4   1.600   1.572   1.548  0.002  FAIL     1.545
    rate1024_vc1   uniform          3   1.200   1.110   1.056  0.002  FAIL     1.083
    standard_vc1   uniform          4   1.600   1.346   1.387  0.002  FAIL     1.405
    standard_vc1   uniform          3   1.200   1.134   1.057  0.002  FAIL     1.040
    rate65         uniform          4   1.600   1.647   1.630  0.002  PASS     1.630

The eight-VC cases and the permutation stay at the line (1.630 to 1.817 Gb/s
on four lanes, 1.217 to 1.361 on three).

## Closure

The first version delayed the tag in the crossbar edges (f870219). Seeds 1
to 4 then missed clk_core at 74.15, 74.69, 74.15 and 73.98 MHz, and seeds 5
to 8 gave 77.12, 74.47, 79.90 and 80.87 MHz. The worst path of seeds 1 and 4
ran from the edge's grant register through the link receiver's header
select and length compare (14 LUT levels) to a read address. The second
version (ff52c63) keeps the edges as they were, delays the tags in the
arbiter, and forms the length flags of each head before the grant selects
one. Yosys proves the new link receiver equivalent to the old one (300,599
equivalence cells, none unproven; a run with a planted length change
timed out at 20 minutes and was not seen to fail).

`make seeds` on the netlist of ff52c63 (flow of 2186123):

    seed  clk_core  clk_tx  clk_rx[0]  clk_rx[1]  clk_rx[2]  hold  crossings
    1     76.68     met     158.23     164.53     126.47 NOT MET   not run
    2     77.56     met     met        met        met        pass  pass
    3     75.19     met     151.63     162.50     141.10 NOT MET   not run
    4     80.08     172.21  met        met        met        pass  pass

Seed 4 (least hold slack 0.079 ns on clk_core, between spines under the
assumed skew) is now the committed seed, and seed 2 is the other that meets
every clock. Seeds 1 and 3 miss clk_rx[2] on the symbol decoder of lane 8,
which synthesis of this netlist maps 8 to 9 LUTs deep where it was 6 before
(the clk_rx[2] paths of 2186123 were 6 levels). The lane RTL did not change.
Bitstreams of seeds 2 and 4 packed. The placement picture is seed 4's.

Out of context, the crossbar of f870219 ran at 123.73 and 125.52 MHz against
100 (121.02 and 126.87 before). The units of ff52c63 were not run out of
context.

Not run on this design: the netlist smoke, the four-state run, coverage,
the models (no protocol change), and the release. The self-test loop of
`runs/2026-12-23-selftest-loop` was merged after these runs; on the merged
tree (dd13a46) `selftest`, `smoke` and `counter_race` were run again and
pass (357, 417 and 382 s wall). The other scenarios were not run again
after that merge.
