Line coverage
=============

The release needs the top-level testbench to reach at least 90% of the lines
of the RTL under rtl/. The figure is taken with Verilator's line coverage over
every scenario of the top-level run (``tb/top/run.sh all``). The unit benches
do not count toward it.


Method
------

``tb/coverage/run.sh`` copies rtl/, sim/ and tb/ into its build folder
(``build/coverage``), so that the line numbers of the report stay those of
the run while the checkout changes, and writes the commit and any uncommitted
change to ``source.txt``. It builds the top-level testbench with
``--coverage-line`` and a copy of the waiver file ``tb/coverage/waivers.vlt``
to which ``scripts/coverage_waivers.py`` adds the line range of every
```ifndef SYNTHESIS`` block under rtl/, found in the copied sources (it fails
on an unbalanced ```ifdef``, ```else`` or ```endif``), runs
every scenario with its own data file, five side by side, merges the files
with ``verilator_coverage`` and passes the merged data to
``scripts/coverage_report.py`` with a threshold of 90%.

A scenario that fails its checks still counts, because the lines it ran were
run. Verilator's own handler of ``$fatal`` exits before the coverage is
written, so ``tb/coverage/coverage_stop.cpp`` replaces it with one that
writes the data first and then ends the run with the same message and exit
code. A scenario that leaves no data file fails the coverage run.


What counts as a line
---------------------

Verilator places a point on every procedural block, on both arms of every
if, on every case item and on both arms of every conditional operator. A line
is coverable when a point names it, as its own line or within its span, and
is covered when any point that names it was reached in any instance during
any scenario. This is the rule of ``verilator_coverage --write-info``, and
the report fails unless its per-line result agrees with that file. Instances,
declarations and continuous assignments without a conditional operator carry
no point, and neither do generate branches that the parameters leave out.

Verilator 5.046 counts nothing in three places:

- a function declared in a package, which carries no point at all
- a function that is evaluated only at elaboration, to set a parameter
- an arm of an if or a case that ends in ``return`` inside a function

The last case was seen on a small module whose function returned from both
arms of an if. Both arms stayed at zero while the function was called every
cycle, at every optimisation level. The last two cases are counted below as
uncovered lines.


Exclusions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Waived
     - Reason
   * - tb/top, tb/partner
     - testbench and partner model
   * - sim/primitives
     - behavioural models of the device primitives
   * - ``ifndef SYNTHESIS`` blocks: clock_reset.sv 354-360, link_rx.sv
       664-671, link_rx_vc.sv 222-240, link_tx.sv 1004-1014, ml_transmit.sv
       247-304, ml_receive.sv 273-324 (line numbers of e706041)
     - checkers that are not built into the image, and whose error arms run
       only when the design is wrong

The report fails when a waived range of an RTL file no longer frames exactly
one ``ifndef SYNTHESIS`` block, when points remain inside it (the waiver was
not applied), when a waiver takes whole RTL files, and when a waiver has no
comment above it.

Five RTL files carry no point in the top-level build. They are listed with
their reasons in ``tb/coverage/no_points.txt``, and the report fails on any
other RTL file that has procedural code but no point.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Reason
   * - code8b10b_pkg.sv, router_pkg.sv
     - package functions, which Verilator does not instrument
   * - dec8b10b.sv, enc8b10b.sv
     - used only when PIPELINE is 0, and the lane PHY sets 2
   * - toggle_monitor.sv
     - not instantiated under router_top, used by its unit bench only

lane_rx.sv, lane_tx.sv, crossbar.sv and xbar_pick.sv hold only instances and
continuous assignments.


Results
-------

Version 2.0 was measured on the RTL of ad04aa2 with the testbench of
5ab0a1c over all 74 scenarios of that commit's top-level list, seven side by
side, 10,583 s wall. It covers 4,023 of 4,104 lines, **98.0%**. Every
scenario passed but six, which failed exactly their listed checks
(``rate1024_vc1``, ``standard_vc1`` and their ``_bc`` versions,
``resend_corrupted`` and ``bc_faults``). An earlier run over the 58
scenarios other than the rate scenarios, with the testbench of 20007c6,
covered the same lines of every file, so the rate scenarios reach no line
that the others miss. ``init_training_default`` and ``qos_priority``, added
to the list later, were not measured. The uncovered lines by file:

================================ ===========================================
File                             Uncovered lines
================================ ===========================================
rtl/link/link_rx_vc.sv           185-187, 212-213
rtl/ml/ml_deskew.sv              53-62, 64
rtl/phy/lane_init.sv             111-112 (a training that times out), 135-136
rtl/phy/lane_rx_fabric.sv        642, 644, 652-656, 736
rtl/regs/event_trace.sv          62-76
rtl/regs/regfile.sv              135-139, 142-144, 146 (the counter slot
                                 function), 404-412 (a function), 599
rtl/regs/spi_slave.sv            230-234, 244, 249-250
rtl/selftest/selftest_port.sv    62-66, 154-156
rtl/top/clock_reset.sv           242, 344
rtl/top/port_control.sv          72
================================ ===========================================

Every other file is covered in full, the link layer's transmitter and
receiver and the whole crossbar among them. The results of version 1.0
follow.

The release run of e09e391 (the same design, with the testbench that builds
the partner-first double faults, seven scenarios side by side, 8,226 s wall)
gave the same total, 3,593 of 3,670 lines; its per-file table was not
compared line by line with the one below.

The release run of 259a0db (design of e706041, ``make coverage`` from a
clean clone, 46 scenarios five side by side beside the rest of the release,
10,315 s wall) covers 3,593 of 3,670 lines, **97.9%**. The table and the
list of uncovered lines below are from that run. The only change against
the release run of 85c69c2 (3,589 of 3,666) is ``rtl/link/link_rx.sv``,
whose four new lines of the outstanding NACK rule are covered; its one
uncovered line is now 294, the same malformed-header arm. The double-fault
scenarios ``resend_corrupted`` and ``resend_corrupted_marked`` and the two
one-VC uniform rate cases failed their checks as in the top-level run, and
every other scenario passed. Against the earlier runs,
``tx_phase`` now steps the clk_tx phase and writes and reads TX_PHASE, and
``crc_errors`` reaches the CRC mismatch of the link receiver. The one-VC rate
cases and the three two-fault cases of the design review rows NR-4, NR-6 and
NR-8 failed their checks as in the top-level run, and every other scenario
passed.

Earlier, the figures were taken from the RTL of commit 9700e8e, run at afdb9ca with no
change under rtl/, and the testbench of that commit. All 37 scenarios of the
top-level list ran, five side by side; the scenarios took 39 minutes of wall
time on a shared machine, after a build of about 7.

The rate scenarios still measured over 200 us windows in that testbench.
rate65, rate1024 and the four one-VC cases failed their rate checks there
(the full-length figures are in the README). Every other scenario passed,
and the four negative scenarios failed exactly their planted checks.

The total is 3,557 of 3,652 lines, **97.4%**, against 96.3% (3,320 of
3,449) on 3bfb471.

``make coverage`` on a clean clone of 8b398f3 (RTL of 9700e8e, testbench
with ``crc_errors`` and ``neg_crc_errors``, 39 scenarios, 4,204 s wall)
covers 3,560 of the 3,652 lines, **97.5%**. The only change is
``rtl/link/link_rx.sv``, 318 of 319 lines, with 311 to 313 (CRC mismatch)
now covered by ``crc_errors``. The one-VC rate cases failed as in the
release run and every other scenario passed.

================================== ======= ========= ======
File                               Covered Coverable      %
================================== ======= ========= ======
``rtl/common/async_fifo_lut.sv``        21        21  100.0
``rtl/common/dec8b10b_reg.sv``          31        31  100.0
``rtl/common/enc8b10b_reg.sv``          31        31  100.0
``rtl/common/gray_counter.sv``           7         7  100.0
``rtl/common/gray_to_binary.sv``         4         4  100.0
``rtl/common/handshake_cdc.sv``         23        23  100.0
``rtl/common/ram_sdp.sv``                6         6  100.0
``rtl/common/reset_leaf.sv``             4         4  100.0
``rtl/common/reset_sync.sv``             4         4  100.0
``rtl/common/sync_bit.sv``               8         8  100.0
``rtl/link/link_layer.sv``              16        16  100.0
``rtl/link/link_rx.sv``                328       329   99.7
``rtl/link/link_rx_vc.sv``              76        81   93.8
``rtl/link/link_session.sv``            85        85  100.0
``rtl/link/link_tx.sv``                507       507  100.0
``rtl/ml/ml_deskew.sv``                114       125   91.2
``rtl/ml/ml_layer.sv``                  13        13  100.0
``rtl/ml/ml_receive.sv``               126       126  100.0
``rtl/ml/ml_transmit.sv``              100       100  100.0
``rtl/phy/lane_init.sv``               119       123   96.7
``rtl/phy/lane_phy.sv``                 85        85  100.0
``rtl/phy/lane_rx_fabric.sv``          392       400   98.0
``rtl/phy/lane_tx_fabric.sv``           57        57  100.0
``rtl/regs/counter_bank.sv``            86        86  100.0
``rtl/regs/event_trace.sv``             46        61   75.4
``rtl/regs/regfile.sv``                266       280   95.0
``rtl/regs/spi_slave.sv``              115       123   93.5
``rtl/selftest/selftest_port.sv``      176       184   95.7
``rtl/sup/supervisor.sv``               62        62  100.0
``rtl/top/clock_reset.sv``             136       138   98.6
``rtl/top/port_control.sv``             42        43   97.7
``rtl/top/router_top.sv``                3         3  100.0
``rtl/xbar/route_table.sv``             11        11  100.0
``rtl/xbar/xbar_arbiter.sv``           242       242  100.0
``rtl/xbar/xbar_edge.sv``               64        64  100.0
``rtl/xbar/xbar_input.sv``             159       159  100.0
``rtl/xbar/xbar_switch.sv``             28        28  100.0
Total                                 3593      3670   97.9
================================== ======= ========= ======


Uncovered lines
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 40 30

   * - Cause
     - Lines
     - Where
     - Reached by
   * - Not counted by Verilator (elaboration-time functions, and arms that
       end in return)
     - 45
     - ml_deskew.sv 53-62, 64 (crc_masks), regfile.sv 119-124, 126
       (counter_slot), regfile.sv 360-366 (wide_slots), event_trace.sv
       60-74 (code_and_source), selftest_port.sv 62-66 (byte_mask)
     - None. The last four functions run in every scenario, and a result
       variable in place of return would make them countable.
   * - Self-test generator stopped inside a packet
     - 3
     - selftest_port.sv 154-156
     - None.
   * - Link errors that the partner never sends
     - 4
     - link_rx.sv 294 (malformed header at the end of its frame),
       link_rx_vc.sv 185-187 (malformed header dropped)
     - None. A packet longer than 2,044 bytes would be counted lost by the
       partner's scoreboard. ``crc_errors`` reaches the CRC mismatch
       (link_rx.sv 311-313 in 9700e8e) but sends well-formed headers.
   * - Lane training that goes wrong
     - 9
     - lane_init.sv 105-106 (training timer runs out), lane_rx_fabric.sv 642
       (malformed word while a tap is measured), 644 and 652-656 (INIT words
       received inverted, polarity flipped)
     - None. It needs a partner lane with swapped polarity, or one that
       never trains.
   * - SPI access cut by a core reset
     - 8
     - spi_slave.sv 230-234 (core enters reset while an access waits),
       249-250 (read answer late for its frame), 244 (write refused)
     - None. It needs rst_core from a loss of PLL lock in mid-frame, and
       the testbench cannot stop the oscillator. register_sweep reaches a
       refused read at power-up, but a write frame outlasts that wait.
   * - Default arms of fully decoded states and commands
     - 8
     - lane_init.sv 129-130, link_rx_vc.sv 212-213, lane_rx_fabric.sv 736,
       clock_reset.sv 242 and 344, port_control.sv 72
     - None.


Coverage scenarios
------------------

register_sweep reads a register before the core is ready and expects the
refusal. Under uniform load it then writes and reads back every RW register
of the global and port groups and the protected copy of every lane, clears a
counter, reads the trace, TIME and unmapped addresses, and sends lane 6 a
load and two retrains, one of which aborts a training in progress. clock_bounce stops port 2's clock
for 5 us and stops it again while its receive side is settling, and expects
the port to rejoin. Both end with the drain and scoreboard checks of every
scenario.


Checks of the report
--------------------

``tests/flow/coverage.sh`` builds a small counter with Verilator and checks
that the report passes on its data and fails, with the expected message, on
each of these: a total below the threshold, a missing data file, a file that
is not coverage data, data without points, a line it does not understand, an
info file that disagrees or that it does not understand, a waiver that was
not applied, a waiver whose block has moved, a waiver without a reason, a
waiver of a whole RTL file, an unlisted RTL file without points, and a listed
file that has points.
