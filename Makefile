SHELL := /bin/bash
BUILD := build
TOP := router_top
DEVICE := --85k --package CABGA554 --speed 8
CELLS_BB := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
SEED ?= 1

RTL_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv))
RTL_UNITS := $(sort $(wildcard rtl/common/*.sv rtl/phy/*.sv rtl/ml/*.sv rtl/link/*.sv rtl/xbar/*.sv \
	rtl/regs/*.sv rtl/sup/*.sv rtl/selftest/*.sv rtl/top/*.sv))
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_UNITS))
PRIMITIVES := $(sort $(wildcard sim/primitives/*.sv))
LPF := constraints/pins.lpf

.PHONY: ci pins lint unit top-build top-check top-smoke fourstate netlist synth pack pnr seeds crossings model ooc mutants release clean

# test command of the README; the unit benches, synthesis and the testbench
# build run side by side
ci:
	$(MAKE) --no-print-directory pins lint top-check
	$(MAKE) --no-print-directory -j3 unit synth top-build
	$(MAKE) --no-print-directory -j2 pack mutants
	$(MAKE) --no-print-directory top-smoke

pins:
	bash tests/pins/run.sh

lint:
	verilator --lint-only -Wall --timing --top-module $(TOP) -Wno-DECLFILENAME -Wno-ZERODLY lint/waivers.vlt \
		$(PRIMITIVES) $(RTL)

unit:
	bash tests/unit/run_all.sh

top-build:
	bash tb/top/build.sh

top-check:
	bash tb/top/check_run.sh

top-smoke:
	bash tb/top/run.sh smoke

fourstate:
	bash tb/fourstate/run.sh

netlist:
	bash tb/netlist/run.sh

# whole design
synth:
	scripts/stage.sh $(BUILD)/synth $(RTL) syn/synth.sh -- \
		bash syn/synth.sh $(BUILD)/synth $(RTL)
	python3 scripts/synth_report.py $(BUILD)/synth/stat.txt

pack: synth
	scripts/stage.sh $(BUILD)/pack $(BUILD)/synth/router.json $(LPF) -- \
		nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/router.json --lpf $(LPF) --pack-only \
		--log $(BUILD)/pack/nextpnr.log

pnr: synth
	scripts/stage.sh $(BUILD)/pnr/seed$(SEED) $(BUILD)/synth/router.json $(LPF) syn/pnr.sh -- \
		bash syn/pnr.sh $(SEED)

seeds: synth
	$(MAKE) pnr SEED=1 & $(MAKE) pnr SEED=2 & $(MAKE) pnr SEED=3 & $(MAKE) pnr SEED=4 & wait

crossings: pnr
	python3 scripts/crossing_report.py $(BUILD)/pnr/seed$(SEED)

model:
	$(MAKE) -C models all

ooc:
	bash syn/ooc/run_all.sh

mutants:
	python3 scripts/mutate.py check

release: pins lint unit synth pnr seeds crossings model ooc mutants fourstate top-build
	COMMON_FAULTS=all bash tests/unit/common/run.sh
	bash tb/top/run.sh all

clean:
	rm -rf $(BUILD)/*

print-rtl:
	@echo $(RTL)
