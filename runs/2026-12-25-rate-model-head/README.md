# One-VC head latency: model against RTL

The one-VC rate model (`models/rate_one_vc.py`) counts a packet complete in
the cycle its last word enters the RX VC buffer and lets the grant loop of
that model cycle plus HEAD_LATENCY take it. The first word reaches the
output a cycle after the grant, and the input takes its next grant n cycles
later. The model had HEAD_LATENCY = 13. In the RTL the same interval runs
from the write of the last word into the VC buffer RAM (`write_vc` in
`link_rx`) to the cycle in which `link_rx_vc` takes the crossbar's grant
(`start`).

## Measurement

`tests/unit/head_latency` joins `link_rx`, `link_session` and the crossbar
as `router_top` wires them, with the link on input 0, routes to outputs 1
and 2 on VC 0, a partner driven word by word after the LINK_RESET handshake,
and room returned as soon as a word leaves the crossbar. Cycles are clk_core
edges. A packet of 64 bytes (17 words) that ends its frame, sent into an
empty buffer with an idle crossbar:

| Event | Cycle |
|---|---|
| last word written to the RX VC buffer | 145 |
| boundary moves (commit at the EDF) | 146 |
| head shown (READY, `head_valid`) | 151 |
| grant taken (`start`) | 161 |

That is 16 cycles: 1 to the boundary, 5 to the head (the boundary seen a
cycle late, then EMPTY, FETCH, CHECK and AHEAD) and 10 in the crossbar. A
1,024-byte packet gives the same 16. The turns agree with the
specification (One VC):

```
pass: 16 cycles from the last word to the grant, as in the model
     alone: latency 16 cycles
     same frame: turn 17 cycles
     long: latency 16 cycles
     during a stream: turn 271 cycles
     during a wait for room: turn 31 cycles
pass: a figure of 15 cycles fails the latency check
```

A head read ahead turns in n (17). A packet that completes while its
predecessor streams (257 words) or while its predecessor's head waits for
room is read too late and is granted n + 14 cycles after the predecessor's
grant (271 and 31). The bench takes its expected latency from the model's
HEAD_LATENCY, so it failed on the model's 13 ("16 cycles from the last word
to the grant, expected 13") and passes on 16. Planted faults in a copy of
the RTL were seen to fail each check: CHECK going straight to READY fails
latency (15), ahead (30) and late (270 and 30), no read at AHEAD fails
ahead (31), and an input held for n + 7 cycles fails ahead (26). These
faults are not in the bench's run script.

## Model before and after

HEAD_LATENCY is now 16. Rerunning the model showed a second fault in it:
with 16 cycles, "crossbar x2" on three lanes under the standard load fell to
0.222 Gb/s, because in seed 2 the room of outputs 0 and 1 settled at
511.99999999995 words and their two heads of 512 words (2,044 bytes) waited
forever from a cycle between 40,000 and 60,000. Room returns in fractions of a word per
cycle, so the comparison now allows 1e-6 of a word. The same stall had set
the three-lane standard figures of the design and of "crossbar x2" in the
committed table:

| 3 lanes, standard | 13 cycles | 13 cycles, allowance | 16 cycles, allowance |
|---|---|---|---|
| design | 0.957 | 1.049 | 1.035 |
| idle cycle after a transfer | 1.021 | 1.048 | 1.015 |
| crossbar x2 | 0.787 | 1.075 | 1.042 |

Elsewhere the allowance moved one mean of the 13-cycle table by 0.001 (two
heads per input, 65 bytes on four lanes) and no lowest figure. The table
before (13 cycles, as committed) and after (16 cycles with the allowance),
`python3 models/rate_one_vc.py --jobs 3`, which is `make rate-model` with
three processes instead of eight and gives the same output:

```
before
variant                                4L 65           4L 1024       4L standard             3L 65           3L 1024       3L standard
design                           1.603 1.620       1.502 1.607       1.392 1.521       1.197 1.219       1.151 1.206       0.957 1.142
idle cycle after a transfer       1.495 1.539       1.506 1.589       1.395 1.526       1.195 1.220       1.151 1.207       1.021 1.160
crossbar x2                      1.605 1.632       1.516 1.629       1.510 1.576       1.200 1.223       1.120 1.217       0.787 1.123
two heads per input              1.612 1.638       1.584 1.655       1.464 1.571       1.203 1.226       1.161 1.252       1.114 1.186
TX 1,024 words                   1.597 1.626       1.625 1.682       1.525 1.632       1.214 1.231       1.124 1.264       1.098 1.242
TX 4,096 words                   1.610 1.627       1.634 1.763       1.601 1.728       1.217 1.234       1.224 1.338       1.199 1.330
TX 8,192 words                   1.610 1.627       1.547 1.771       1.601 1.729       1.217 1.234       1.261 1.360       1.232 1.359
TX 4,096, two heads, x2          1.622 1.647       1.725 1.798       1.607 1.782       1.217 1.234       1.252 1.350       1.212 1.323

after
variant                                4L 65           4L 1024       4L standard             3L 65           3L 1024       3L standard
design                           1.602 1.618       1.502 1.607       1.439 1.516       1.197 1.221       1.151 1.211       1.035 1.155
idle cycle after a transfer       1.516 1.537       1.484 1.590       1.395 1.518       1.196 1.221       1.151 1.207       1.015 1.155
crossbar x2                      1.606 1.631       1.516 1.629       1.396 1.569       1.200 1.223       1.120 1.216       1.042 1.171
two heads per input              1.613 1.640       1.584 1.654       1.449 1.562       1.205 1.225       1.161 1.252       1.070 1.183
TX 1,024 words                   1.604 1.624       1.602 1.678       1.539 1.638       1.214 1.231       1.183 1.269       1.159 1.240
TX 4,096 words                   1.603 1.626       1.629 1.762       1.614 1.723       1.217 1.234       1.224 1.338       1.205 1.337
TX 8,192 words                   1.603 1.626       1.547 1.772       1.598 1.724       1.217 1.234       1.261 1.360       1.232 1.359
TX 4,096, two heads, x2          1.622 1.647       1.725 1.798       1.651 1.763       1.217 1.234       1.252 1.350       1.183 1.332
```

The three extra cycles move the mean rates of the design by at most 0.4%
(13 and 16 cycles, both with the allowance). The design row meets the
target at 65 bytes on four lanes only, as before, and misses at 1,024 bytes
and under the standard load on both lane counts, so the conclusion of
README known issue 3 stands. Against the testbench the design and idle-cycle
rows now read between 3.9% below and 9.0% above (9.5% below before, the low
end from the stalled three-lane standard figure). Four variant figures
crossed the target, each by less than the spread between seeds: TX 1,024
words at 65 bytes on four lanes (1.597 to 1.604), TX 4,096 words under the
standard load on three lanes (1.199 to 1.205), TX 8,192 words under the
standard load on four lanes (1.601 to 1.598) and the combined variant under
the standard load on three lanes (1.212 to 1.183). With 4,096 words for the
one VC the model now meets all six cases, as the specification (One VC) now
says, by less than 1% under the standard load.

## Not shown

The 16 cycles hold for an idle crossbar with one input loaded and a packet
that ends its frame. The model still leaves out two things that the bench
shows. A packet that ends inside a frame waits for the frame's EDF (the
first packet of "same frame" was written 18 cycles before its boundary
moved), because the model has no frames. And the model has no late head: a
packet that completes after the link layer has read past its predecessor's
header is granted n + 14 cycles after the predecessor's grant in the RTL,
but n cycles after it in the model. A trial copy of the model with the late
head added (not kept, its read points taken from the bench's cycle counts) moved the design row's means by at most 1.2% and its
lowest figures by -5.9% to +4.5%. It put 65 bytes just under the target
on four lanes (1.596) and just over it on three (1.206), and left the
1,024-byte and standard cases missed. The top-level testbench was not run, and the model was not compared
with it again beyond the figures already in the specification.
