# CI out of disk on ab19b87; precompiled headers deleted after each build

## The failure

The project's CI ran `.ci/run` on ab19b87 (flow of a8052e2) and failed
after 561 s. The unit suites could not write their logs or copy their
planted-fault trees:

    tests/unit/run_all.sh: line 30: echo: write error: No space left on device
    FAIL: planted fault repeated_clear_restarts does not build (see build/link_tx/smoke/mutant_repeated_clear_restarts/link_pair.log)
    cp: error copying 'rtl/top/port_control.sv' to 'build/link_rx/smoke/mutant_one_step_session/rtl/top/port_control.sv': No space left on device
    build: verilator failed (see /check/work/main/build/tb/top/build.log)
    ci: FAILED in 540 s

## The cause

On this machine the build/ folder of a CI run on a clean clone of a8052e2
held 24 GB: 14.4 GB in 108 Verilator object folders, most of it in two
precompiled headers of about 74 MB each per build, which gcc writes for
every Verilator build (`V<top>__pch.h.fast.gch` and `.slow.gch`):

    7222668  build/selftest        (30 planted-fault builds of about 160 MB)
    4005236  build/link_tx
    2813112  build/xbar
    1996956  build/link_rx
    -rw-r--r-- 1 root root 74216498 Vselftest_smoke_tb__pch.h.fast.gch
    -rw-r--r-- 1 root root 74216708 Vselftest_smoke_tb__pch.h.slow.gch

Verilator 5.046 has no switch to turn the headers off. They serve only the
build that made them.

## The change and its run

7672468: `scripts/bin/verilator` runs the installed verilator with the
same arguments and exit code, then deletes the `-Mdir` folder's `*.gch`.
The Makefile and `tests/unit/run_all.sh` put `scripts/bin` first on PATH.

`.ci/run` on a clean clone of 7672468 with an empty HOME, beside eight
place-and-route runs: passed in 1,262 s, all 18 unit suites and 10 planted
faults; build/ sampled every 20 s reached 4,100 MB at most and ended at
3.6 GB.

    unit: 18 passed, 0 failed, 0 known misses
    mutants: 10 caught, 0 not caught
    ci: passed in 1262 s

On a clean clone of 6191037, beside the release run and four
place-and-route runs: passed in 1,442 s.
