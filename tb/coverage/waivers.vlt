`verilator_config

// testbench, partner model and primitive models are not design
coverage_off -file "*tb/top/*"
coverage_off -file "*tb/partner/*"
coverage_off -file "*sim/primitives/*"

// Checkers inside `ifndef SYNTHESIS are simulation code and are not built
// into the image; their error branches run only when the design is wrong.
// tb/coverage/run.sh appends their line ranges, found in the sources by
// scripts/coverage_waivers.py, to a copy of this file.
