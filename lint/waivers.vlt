`verilator_config

// behavioural models of the device primitives are simulation code, not design
lint_off -file "*sim/primitives/*"

// the PLL's unused outputs stay open
lint_off -rule PINMISSING -file "*rtl/top/clock_reset.sv"

// the gearing and divider resets are driven by flops and taken asynchronously
// by the I/O primitives on purpose; every other reset goes through reset_sync
lint_off -rule SYNCASYNCNET

// events that the register file derives itself (clock and port edges), the
// round-error strobe, and the self-test settings, which have no unit yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/router_top.sv" -match "*ev_clock_lost*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/router_top.sv" -match "*ev_clock_returned*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/router_top.sv" -match "*ev_disconnected*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/router_top.sv" -match "*ev_round_error*"
