# Netlist smoke at -O2: make netlist in 3,494 s instead of 15,048 s

## The cause

`make netlist` was the longest part of the release run of 2186123: 15,048 s
wall, of which 13,366 s simulated the 2,405 us of the smoke scenario at about
180 ns/s. Its build added `-CFLAGS -O0` to the `-O2` of `tb/top/build.sh`.
The compile lines of the build log show what each object really got, because
Verilator puts OPT_FAST after the user flags for the testbench's own C++ files
and before them for everything else:

    c++ -Os  ... -std=c++17 -O2 -I.../tb/partner -O0 ... -c -o Vtb_top_vm_classes_0.o
    c++ -Os  ... -std=c++17 -O2 -I.../tb/partner -O0 ... -c -o verilated.o
    c++  ... -std=c++17 -O2 -I.../tb/partner -O0 ... -fcoroutines -Os -c -o partner.o

So the model and the Verilator runtime ran at -O0 and the link-partner model
at -Os. With two build jobs Verilator also grouped the model's fast code into
two files of 72 and 76 MB of source, which is why -O2 had been out of reach.

## The change

0259dfd compiles the model in about 200 files (`--output-groups 0`) with six
jobs (`--build-jobs 6`, because a second `-j` after the `-j 2` of
`tb/top/build.sh` is ignored), with OPT_FAST and OPT_GLOBAL at -O2, which also
raises the partner's C++ from -Os, and the code that runs once (constructors,
initial settling) at -O0. `tb/top/build.sh` takes its `-O2` from `TB_CXX_OPT`,
which the netlist build clears. For the RTL build the Verilator command is
byte for byte the one of c6314a8 (compared with a stub in place of
`verilator`). The netlist, the cell models, the scenario and the planted fault
are unchanged.

## Candidates

Each candidate ran the netlist smoke with a short `+limit_us=` on the same
netlist (85,919 cells: 45,199 LUT4, 33,993 TRELLIS_FF, 6,274 CCU2C, 99 DP16KD).
The machine was shared with other builds and scenario runs (load 4 to 23 on 15
cores), so the figures spread by about 10%. Two runs in one row ran side by
side.

| Build | C++ optimisation | Jobs | Threads | Build | 100 us | 300 us |
|---|---|---|---|---|---|---|
| before | -O0 model and runtime, -Os partner | 2 | 1 | 423 s | 496 s (202 ns/s) | |
| o2 | -O2, constructors -O0 | 2 | 1 | 962 s | 91 s (1,100 ns/s) | 312 s and 329 s |
| o2, 4 threads | same | 2 | 4 | 866 s | 84 s (1,190 ns/s) | 277 s (beside o2's 312 s) |
| o3 | -O3, constructors -O0 | 5 | 1 | 567 s | | 326 s (beside o2's 329 s) |

Four threads gained 8 to 11% for four cores, and -O3 nothing measurable, so
neither was taken. Threads would also suffer in a release run, where this part
runs beside every other one.

A profile of o2 over 40 us shows why the gain stops there. 67% of the time is
spent in Verilator's active region (`_eval_act__0` to `__3`), mostly in its
trigger tests, and 12% in the NBA region, which is the only one that threads
divide. A probe on the model's entry points counted 162,000 time steps in
20 us, with three active-region passes each. On a five-cell example the
variable delay of `sim_transport_delay` (`#(due[0] - $realtime)`), which the
I/O primitive models use, was enough to move every flip-flop's logic from the
NBA region into the active region, whether the cells were Yosys's or plain
`always` blocks. The cost per time step therefore comes from the primitives
and the testbench's bit-level timing, which the RTL testbench shares, and
rewriting the cell models in `tb/netlist` would not remove it.

`--x-assign fast` and `--x-initial fast` were not tried in a build. The fast
code of o2 holds no X randomization (only the `$urandom` of the IDDRX2F
model), and the 72,642 `VL_SCOPED_RAND_RESET` calls of `--x-initial unique`
sit in the constructors, which run once with the default reset value of zero.

## The run

`make netlist` from an empty `build/netlist`, synthesis included, on the
working tree of 0259dfd (one comment in `tb/netlist/run.sh` was worded
differently), on a machine shared with other worktrees' builds and scenarios:

    netlist testbench built in 753 s
    planted fault caught: FAIL id: ID acb4adce
    PASS smoke_scoreboard: 4333 packets received, 18 lost within reset windows (0 of them to a port without lanes, within DISCARD_COUNT), 0 errors, 0 spi errors
    PASS smoke: 11 checks at 2405.0 us
    == PASS smoke (2310 s wall)
    - Verilator: $finish at 2ms; walltime 2310.167 s; speed 1.041 us/s
    make netlist exit 0, 3494 s wall

| Step | Release run of 2186123 | This run |
|---|---|---|
| Block RAM model and its three planted faults, synthesis, netlist | not recorded | 378 s |
| Testbench build | not recorded | 753 s (Verilator 314 s, C++ 399 s) |
| Planted SPI fault, 60 us | not recorded | 52 s |
| All steps before the smoke | 1,682 s | 1,183 s |
| Smoke, 2,405 us | 13,366 s (182 ns/s) | 2,310 s (1,041 ns/s) |
| Whole target | 15,048 s | 3,494 s |

Every verdict line is the same as in the release run: 11 checks, 4,333
packets, 18 lost within reset windows, links up at 638.4 us, port 1 rejoined
by 1,620.2 us, and the planted fault fails the ID read.

## Not checked

`make release` was not run, so the 3,494 s was measured beside other
worktrees' jobs and not beside the other parts of a release. The build used
six jobs, which the release will share with the place-and-route runs.
Candidate builds before the final one ran with two jobs, not the four or five
that were asked for, so their build times are not comparable with each
other. The planted fault was run once, on the final build only.
