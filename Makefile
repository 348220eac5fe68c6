SHELL := /bin/bash
BUILD := build
TOP := router_top
DEVICE := --85k --package CABGA554 --speed 8
CELLS_BB := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
SEED ?= 2
MUTANT_JOBS ?= 2

RTL_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv))
RTL_UNITS := $(sort $(wildcard rtl/common/*.sv rtl/phy/*.sv rtl/ml/*.sv rtl/link/*.sv rtl/xbar/*.sv \
	rtl/regs/*.sv rtl/sup/*.sv rtl/selftest/*.sv rtl/top/*.sv))
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_UNITS))
PRIMITIVES := $(sort $(wildcard sim/primitives/*.sv))
LPF := constraints/pins.lpf

# verilator through scripts/bin/verilator, which deletes each build's
# precompiled headers when the build ends (disk use; see that script)
export PATH := $(CURDIR)/scripts/bin:$(PATH)

.PHONY: ci ci-mutants ci-smoke pins lint unit top-build top-check top-smoke top-all rates rates-bc rates-table fourstate netlist coverage synth pack pnr seeds crossings hold model rate-model ooc growth mutants release clean

# test command of the README; the unit benches, synthesis and the testbench
# build run side by side, and each later step starts as soon as its inputs
# are there: packing after synthesis, the smoke run after the build, and the
# planted faults after the unit benches, whose passing runs they reuse.
# Verilator builds go through ccache, so the copies that the planted faults
# make of a bench compile only what the fault changed.
ci: export OBJCACHE := $(if $(shell command -v ccache),ccache)
ci: export CCACHE_DIR := $(abspath $(BUILD))/ccache
ci: export CCACHE_BASEDIR := $(CURDIR)
ci:
	$(MAKE) --no-print-directory pins lint top-check
	UNIT_JOBS=6 MUTANT_JOBS=4 $(MAKE) --no-print-directory -j4 ci-mutants pack ci-smoke

ci-mutants: unit synth
	python3 scripts/mutate.py check --jobs $(MUTANT_JOBS)

# bc_smoke starts with every capture tap loaded at 33 (825 ps, half a bit),
# which skips the lane training that smoke covers and keeps it within 3 minutes
ci-smoke: top-build
	bash tb/top/run.sh smoke & smoke=$$!; \
	TB_ARGS=+preload_tap=33 bash tb/top/run.sh bc_smoke; status=$$?; \
	wait $$smoke && [ $$status -eq 0 ]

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

# every top-level scenario, side by side
TOP_JOBS ?= 7
top-all:
	TB_JOBS=$(TOP_JOBS) bash tb/top/run.sh all

# rate scenarios with windows of 2,000 us, so that each figure's bound is
# below 0.1% of the target
RATE_SCENARIOS := rate64 rate65 rate1024 standard rate64_vc1 rate65_vc1 rate1024_vc1 standard_vc1
rates:
	set -o pipefail; TB_BUILD=$(abspath $(BUILD))/tb/top TB_LOGS=$(abspath $(BUILD))/rates TB_JOBS=8 bash tb/top/run.sh $(RATE_SCENARIOS) | tee $(BUILD)/rates.txt; status=$$?; \
	python3 scripts/rate_table.py $(BUILD)/rates $(RATE_SCENARIOS) | tee $(BUILD)/rates_table.txt && [ $$status -eq 0 ]

# the rate scenarios again with one broadcast message every 100 us into each port
RATE_SCENARIOS_BC := $(addsuffix _bc,$(RATE_SCENARIOS))
rates-bc:
	set -o pipefail; TB_BUILD=$(abspath $(BUILD))/tb/top TB_LOGS=$(abspath $(BUILD))/rates_bc TB_JOBS=8 bash tb/top/run.sh $(RATE_SCENARIOS_BC) | tee $(BUILD)/rates_bc.txt; status=$$?; \
	python3 scripts/rate_table.py $(BUILD)/rates_bc $(RATE_SCENARIOS_BC) | tee $(BUILD)/rates_bc_table.txt && [ $$status -eq 0 ]

# the same table from the logs of top-all, which runs the rate scenarios alike
rates-table:
	set -o pipefail; python3 scripts/rate_table.py $(abspath $(BUILD))/tb/top $(RATE_SCENARIOS) | tee $(BUILD)/rates_table.txt

fourstate:
	bash tb/fourstate/run.sh

netlist:
	bash tb/netlist/run.sh

# line coverage of the rtl by every top-level scenario
coverage:
	bash tb/coverage/run.sh

# whole design
synth:
	STAGE_TOOLS=yosys scripts/stage.sh $(BUILD)/synth $(RTL) syn/synth.sh -- \
		bash syn/synth.sh $(BUILD)/synth $(RTL)
	python3 scripts/synth_report.py $(BUILD)/synth/stat.txt

# the place-and-route script stopped after packing, then the checks of the
# netlist and of the packed run, and variants of the script that must fail them
pack: synth
	python3 scripts/check_flow.py --synth $(BUILD)/synth
	settings=$$(bash syn/pnr.sh --settings) && \
	STAGE_TOOLS="nextpnr-ecp5 ecppack" scripts/stage.sh $(BUILD)/pack $(BUILD)/synth/router.json $(LPF) syn/pnr.sh -- \
		env $$settings PNR_PACK_ONLY=1 PNR_OUT=$(BUILD)/pack PNR_JSON=$(BUILD)/synth/router.json bash syn/pnr.sh $(SEED)
	python3 scripts/check_flow.py --pack $(BUILD)/pack --seed $(SEED)
	BUILD=$(BUILD) bash tests/flow/pack_cases.sh

# The settings that decide the image come from the environment, so each is
# named on the stage's command line, which its hash covers, as it covers the
# tool versions. An image made with
# other settings than the committed flow's is refused, and with it every
# target that judges the image.
pnr: synth
	settings=$$(bash syn/pnr.sh --settings) && \
	STAGE_TOOLS="nextpnr-ecp5 ecppack" scripts/stage.sh $(BUILD)/pnr/seed$(SEED) $(BUILD)/synth/router.json $(LPF) syn/pnr.sh syn/floorplan.py \
		$(filter-out none,$(PNR_FLOORPLAN)) -- \
		env $$settings PNR_OUT=$(BUILD)/pnr/seed$(SEED) PNR_JSON=$(BUILD)/synth/router.json bash syn/pnr.sh $(SEED)
	python3 scripts/pnr_settings.py $(BUILD)/pnr/seed$(SEED)

# each seed is routed, then its crossings and hold are checked; a failing seed fails the target
seeds: synth
	$(MAKE) --no-print-directory -j4 seed-1 seed-2 seed-3 seed-4

seed-%:
	$(MAKE) --no-print-directory pnr crossings hold SEED=$*

crossings: pnr
	python3 scripts/crossing_report.py $(BUILD)/pnr/seed$(SEED)

hold: pnr
	python3 scripts/hold_report.py $(BUILD)/pnr/seed$(SEED)

model:
	$(MAKE) -C models all

# the one-VC rate model, about five minutes
rate-model:
	mkdir -p $(BUILD)
	set -o pipefail; python3 models/rate_one_vc.py --jobs 8 | tee $(BUILD)/rate_model.txt

ooc:
	bash syn/ooc/run_all.sh

# link layer and crossbar synthesized alone, against version 1.0
growth:
	bash syn/growth.sh

# faults in syn/pnr.sh are packed on the netlist of the whole design
mutants: synth
	python3 scripts/mutate.py check --jobs $(MUTANT_JOBS)

# every result from committed files, with its record in runs/
release:
	bash scripts/release.sh

clean:
	rm -rf $(BUILD)/*

print-rtl:
	@echo $(RTL)

print-seed:
	@echo $(SEED)
