# Build, test and implementation of the transmit slice.

SHELL       := /bin/bash
BUILD       := build
PKG         := rtl/common/slice_pkg.sv
PKGS        := $(PKG) $(filter-out $(PKG),$(sort $(shell find rtl -name "*_pkg.sv")))
RTL         := $(PKGS) $(filter-out $(PKGS),$(sort $(shell find rtl -name "*.sv")))
PRIMS       := $(sort $(wildcard tb/prims/*.sv))
LPF         := constraints/slice.lpf
DEVICE      := --85k --package CABGA554 --speed 8
SEED        ?= 1
SEEDS       ?= 1 2 3 4
JOBS        ?= 4

# keep the intermediate unit netlists
.SECONDARY:

.PHONY: test lint crossings model-test pins benches bench-engine bench-link bench-port bench-sdram bench-regs bench-common tb synth pack mutants mutants-top netsim pnr full model ooc clean FORCE

# CI entry point
test: lint crossings model-test pins benches tb pack mutants
	@echo "all checks passed"

# LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module slice_top $(wildcard rtl/*/*.vlt) $(PRIMS) $(RTL)

# REFERENCE MODEL
model-test:
	$(MAKE) -C model test

# PIN PLAN
pins:
	python3 scripts/check_pins.py $(LPF)
	bash scripts/test_check_pins.sh
	bash scripts/test_check_crossings.sh
	bash scripts/test_check_hold.sh

# UNIT BENCHES
benches: bench-engine bench-link bench-port bench-sdram bench-regs bench-common

bench-engine:
	bash tests/engine/run_tb.sh

bench-link:
	bash tests/link/run.sh
	bash tests/link/check_code.sh

bench-port:
	bash tests/port/run.sh

bench-sdram:
	bash tests/sdram/run.sh

bench-regs:
	bash tests/regs/run.sh

bench-common:
	bash tests/common/run.sh

# PLANTED FAULTS
mutants:
	python3 scripts/check_flow.py
	bash scripts/test_mutants.sh
	python3 scripts/mutants.py run --jobs 3

# PLANTED RTL FAULTS JUDGED BY THE TOP-LEVEL CI SET, OUTSIDE CI
mutants-top:
	python3 scripts/mutants.py run --top --jobs 2

# TOP-LEVEL TESTBENCH, SHORT SET
tb:
	bash scripts/tb_ci.sh

# SYNTHESIS
# Each unit is synthesized on its own, side by side, and the top level then
# stitches the mapped units. A flat run of the whole design spends over
# 15 minutes in ABC alone. Stages are redone when the content of their
# inputs changes, not their dates.
COMMON      := $(PKGS) $(filter-out $(PKGS),$(sort $(wildcard rtl/common/*.sv)))
UNITS       := tx_control port_rx frame_builder port_tx_mac host_link retention_side regs
unit_dir     = $(if $(filter tx_control,$(1)),rtl/engine,$(if $(filter port_rx frame_builder port_tx_mac,$(1)),rtl/port,$(if $(filter host_link,$(1)),rtl/link,$(if $(filter retention_side,$(1)),rtl/sdram,rtl/regs))))
unit_files   = $(COMMON) $(filter-out %_pkg.sv,$(sort $(wildcard $(call unit_dir,$(1))/*.sv)))
TOP_FILES   := $(COMMON) $(sort $(wildcard rtl/top/*.sv))
SYN         := $(BUILD)/synth

$(SYN)/%.sha: FORCE
	@mkdir -p $(@D)
	@if [ "$*" = slice_top ]; then printf '%s\n' $(TOP_FILES); elif [ "$*" = elaborated ]; then printf '%s\n' $(RTL); else printf '%s\n' $(call unit_files,$*); fi > $(@D)/$*.f
	@cat $$(cat $(@D)/$*.f) flow/ecp5_cells_bb.sv flow/synth_unit.tcl flow/synth_top.tcl $(if $(filter slice_top,$*),flow/local_ties.py) $(if $(filter elaborated,$*),flow/elaborate.tcl) $(@D)/$*.f | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(SYN)/%.unit.json: $(SYN)/%.sha
	UNIT=$* yosys -q -l $(SYN)/$*.log -c flow/synth_unit.tcl
	python3 scripts/check_synth.py $(SYN)/$*.log
	python3 scripts/strip_cells.py $(SYN)/$*.raw.json $@

$(SYN)/slice_top.json: $(SYN)/slice_top.sha $(foreach u,$(UNITS),$(SYN)/$(u).unit.json)
	yosys -q -l $(SYN)/slice_top.log -c flow/synth_top.tcl
	python3 scripts/check_synth.py $(SYN)/slice_top.log
	python3 flow/local_ties.py $(SYN)/slice_top.mapped.json $@

synth: $(SYN)/slice_top.json

# SYNCHRONIZER INPUTS
# The whole design is elaborated without optimization or mapping, so a
# decode in front of a synchronizer stays visible where synthesis would
# recode a state machine one-hot.
$(SYN)/elaborated.json: $(SYN)/elaborated.sha
	FILES=$(SYN)/elaborated.f TOP=slice_top NETLIST=$@ yosys -q -l $(SYN)/elaborated.log -c flow/elaborate.tcl

crossings: $(SYN)/elaborated.json
	python3 scripts/check_crossings.py --elaborated $<

# PACKING FOR THE DEVICE
pack: $(SYN)/slice_top.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -l $(SYN)/pack.log > /dev/null 2>&1 || true
	python3 scripts/check_pack.py $(SYN)/pack.log
	python3 scripts/check_floorplan.py $<

# GATE-LEVEL SMOKE TEST OUTSIDE CI
netsim: $(SYN)/slice_top.json
	bash tests/netlist/run.sh $<

# PLACE AND ROUTE, ONE SEED
pnr: $(BUILD)/synth/slice_top.json
	bash flow/pnr.sh $(SEED)

# FULL-SIZE RUNS OUTSIDE CI
full: $(BUILD)/synth/slice_top.json
	bash flow/full.sh "$(SEEDS)"

# PROTOCOL MODELS OUTSIDE CI
model:
	bash model/murphi/run.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

FORCE:
