# Line coverage over every scenario, and CI on an idle machine

`tb/coverage/run.sh` ran all 74 scenarios of the top-level list of 5ab0a1c
on the RTL of ad04aa2, seven side by side (`COVERAGE_JOBS=7`), beside the
place-and-route seeds of `runs/2026-12-25-seeds-judged` and two testbench
builds. The scenarios took 10,583 s wall. The longest were the one-VC rate
scenarios, 1,777 to 1,922 s each.

    coverage: PASS total 98.0% (4023 of 4104 lines), threshold 90%

68 scenarios passed. Six failed exactly their listed checks:

    == MISS rate1024_vc1, listed in known issue 3: rate1024_vc1_uniform_3_lanes rate1024_vc1_uniform_4_lanes failed as listed (1922 s wall)
    == MISS standard_vc1, listed in known issue 3: standard_vc1_uniform_3_lanes standard_vc1_uniform_4_lanes failed as listed (1895 s wall)
    == MISS resend_corrupted, listed in known issue 4: resend_corrupted_kill_into_router failed as listed (514 s wall)
    == MISS rate1024_vc1_bc, listed in known issue 3: rate1024_vc1_bc_uniform_3_lanes rate1024_vc1_bc_uniform_4_lanes failed as listed (1777 s wall)
    == MISS standard_vc1_bc, listed in known issue 3: standard_vc1_bc_uniform_3_lanes standard_vc1_bc_uniform_4_lanes failed as listed (1897 s wall)
    == MISS bc_faults, listed in known issue 18: bc_faults_br1_switch failed as listed (759 s wall)

Every file has the same covered and uncovered lines as in the earlier run
over the 58 scenarios other than the rate scenarios, with the testbench of
20007c6. The rate scenarios therefore reach no line that the others miss.
The uncovered lines and their causes are in `doc/coverage.rst`:

    rtl/link/link_rx_vc.sv              76 / 81      93.8%  uncovered: 185-187,212-213
    rtl/ml/ml_deskew.sv                114 / 125     91.2%  uncovered: 53-62,64
    rtl/regs/event_trace.sv             46 / 61      75.4%  uncovered: 62-76
    rtl/regs/regfile.sv                326 / 345     94.5%  uncovered: 135-139,142-144,146,404-412,599

`init_training_default`, `qos_priority` and the new check of `bc_faults`
came after 5ab0a1c and were not measured.

## CI

`.ci/run` with an empty HOME on a clean clone of 72292a9, with nothing else
running on the machine:

    unit: 23 passed, 0 failed, 0 known misses
    == PASS bc_smoke (146 s wall)
    == PASS smoke (546 s wall)
    mutants: 20 caught, 2 listed misses, 0 not caught
    ci: passed in 1385 s

On 4bb8370 it passed in 1,747 s beside the end of the coverage run. Both
are above the aim of 1,200 s (known issue 14).
