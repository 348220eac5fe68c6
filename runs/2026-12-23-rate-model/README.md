# One-VC rate model

One VC under the uniform pattern misses the rate target in five of eight
cases in the testbench (`make rates` at 9700e8e). To find which rule or size
limits it, and whether a crossbar change could remove the miss, the rules
of the specification's Crossbar section were put into a cycle model
(`models/rate_one_vc.py`) and run with one rule or one buffer size changed
at a time. `make rate-model` on this machine, 31 s wall with eight
processes:

    one VC, uniform pattern, 150000 cycles, seeds 1 to 4; lowest and mean of the in and out rates of every port, Gb/s
    variant                                4L 65           4L 1024       4L standard             3L 65           3L 1024       3L standard
    design                           1.495 1.539       1.506 1.589       1.395 1.526       1.195 1.220       1.151 1.207       1.021 1.160
    no idle cycle                    1.603 1.620       1.502 1.607       1.392 1.521       1.197 1.219       1.151 1.206       0.957 1.142
    crossbar x2                      1.601 1.631       1.516 1.636       1.463 1.577       1.204 1.219       1.120 1.216       0.834 1.136
    two heads per input              1.520 1.580       1.579 1.651       1.455 1.566       1.206 1.226       1.161 1.252       1.041 1.195
    TX 1,024 words                   1.495 1.539       1.584 1.686       1.486 1.630       1.214 1.231       1.124 1.264       1.160 1.242
    TX 4,096 words                   1.495 1.539       1.629 1.752       1.574 1.719       1.217 1.234       1.224 1.338       1.199 1.332
    TX 8,192 words                   1.495 1.539       1.643 1.763       1.585 1.719       1.217 1.234       1.261 1.360       1.232 1.359
    TX 4,096, two heads, x2          1.622 1.647       1.725 1.798       1.607 1.782       1.217 1.234       1.252 1.350       1.212 1.327

Against the testbench the design row reads 4.5% low (65 bytes, four
lanes) to 6.3% high (1,024 bytes, three lanes); the testbench figures are
1.566, 1.545, 1.405, 1.215, 1.083 and 1.040 in the order of the columns.
The lowest figure of four seeds moves by a few percent from seed to seed,
because the uniform pattern draws each destination at random and an output
with more than its share in a window backs up both of its inputs.

Two limits show. The 65-byte case on four lanes is limited by the
crossbar's slots: either no idle cycle between transfers or a crossbar twice
as fast reaches 1.60 Gb/s, and nothing else moves it. The 1,024-byte and
standard cases are limited by room in the one TX VC buffer: a crossbar change
alone does not move them past the target, and larger TX VC buffers do. The
standard load on four lanes reaches 1.6 Gb/s only with 4,096 words of
transmit buffer for the one VC, two heads per input and a crossbar twice as
fast together. A port has 4,096 words of transmit buffer for all eight VCs
(eight blocks of 512 words), so the miss stays with these buffers whatever
the crossbar does. It is listed in the README's known issues and the
specification's rate budget (One VC).

Not checked: the model is not the RTL. It leaves out the line's ALIGN and
FCT words (they are in the line rate it uses), the framer's frame
boundaries, and the QoS scheduler, which has one VC to pick from. "Two heads
per input" and the larger buffers were not designed or costed in logic.

Since ff52c63 the crossbar turns in n cycles and `make rate-model` prints that design as its first row and this table's design as "idle cycle after a transfer"; the table above is the output at 8faf7db.
