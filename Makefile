# Down-converting core: build and check targets
#
# Every result goes under build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD      ?= build
JOBS       ?= 8
SIGNOFF    ?= signoff

export TMPDIR := /tmp

include flow/Makefile.flow
include checks/Makefile.checks

RTL_COMMON  := $(shell cat rtl/files_common.f)
RTL_CHANNEL := $(shell cat rtl/files_channel.f)
RTL_TOP     := $(shell cat rtl/files_top.f)
TB_FILES    := $(shell cat tb/files.f)

.PHONY: help test bench bench-channel bench-top function-channel function-top lint sim early early-channel early-top

help:
	@echo "make test          CI suite: lock, design, bench and mutants at both levels,"
	@echo "                   the partition flow through global placement, early sign-off"
	@echo "                   of both levels and the floorplan check"
	@echo "make bench         signoff lock, design and bench at both levels"
	@echo "make function-channel, function-top   the same with coverage and mutants"
	@echo "make sim           the bench in Verilator outside signoff, all runs"
	@echo "make lint          Verilator lint of the RTL"
	@echo "make channel-place, top-place, ...   flow stages (flow/Makefile.flow)"

# SIGN-OFF FUNCTION CHECKS
bench: bench-channel bench-top

bench-channel:
	$(SIGNOFF) run signoff/output_channel.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_output_channel

bench-top:
	$(SIGNOFF) run signoff/splitter_core.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_splitter_core

# Bench, coverage and mutants together, as CI runs them
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function-channel:
	$(SIGNOFF) run signoff/output_channel.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/function_output_channel

function-top:
	$(SIGNOFF) run signoff/splitter_core.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/function_splitter_core

# EARLY SIGN-OFF OF CONSTRAINTS AND TAPS
# The partition is judged on the database that CI places through global
# placement, the top on a netlist with the partitions as black boxes.
CHANNEL_PLACED_ODB ?= $(CI_RESULTS)/3_3_place_gp.odb
TOP_EARLY_INPUT    ?= $(BUILD)/early/splitter_core.v

early: early-channel early-top

early-channel: $(CHANNEL_PLACED_ODB)
	$(SIGNOFF) run signoff/output_channel.toml --early $(CHANNEL_PLACED_ODB) -j $(JOBS) --out $(BUILD)/signoff/early_output_channel

early-top: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/splitter_core.toml --early $(TOP_EARLY_INPUT) -j $(JOBS) --out $(BUILD)/signoff/early_splitter_core

$(BUILD)/early/splitter_core.v: $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP) flow/early/top_blackbox_synth.tcl
	mkdir -p $(BUILD)/early
	EARLY_NETLIST=$@ yosys -q -l $(BUILD)/early/top_synth.log -c flow/early/top_blackbox_synth.tcl

# OWN SIMULATION AND LINT

# PROCASSINIT is waived: the SRAM collar's simulation-only assertion starts
# from a declared initial value, so that it is armed by the first reset.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT --top-module splitter_core tb/lint.vlt \
	    $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP) tb/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv

sim:
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(JOBS) -Wno-fatal --timescale 1ns/1ps --top-module splitter_core_tb \
	    -Mdir $(BUILD)/sim/obj tb/models/ICGx1_ASAP7_75t_R.sv $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP) $(TB_FILES)
	tests/run_bench.sh $(BUILD)/sim/obj/Vsplitter_core_tb

# CI SUITE
test:
	tests/ci_suite.sh

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, then the command at each level,
# the own checks and the shift simulation on the final netlists. It takes
# hours and runs outside CI.
.PHONY: signoff signoff-channel signoff-top handoff

signoff: signoff-channel signoff-top
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE_DB=6_final

signoff-channel:
	$(MAKE) --no-print-directory channel-synth channel-floorplan channel-place channel-cts \
	    channel-grt channel-route channel-finish channel-views
	$(SIGNOFF) run signoff/output_channel.toml -j $(JOBS)

signoff-top:
	$(MAKE) --no-print-directory top-views top-synth top-floorplan top-place top-cts \
	    top-grt top-route top-final top-eco
	$(SIGNOFF) run signoff/splitter_core.toml -j $(JOBS)

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both
# levels, from the last full sign-off run.
HANDOFF = $(BUILD)/handoff

handoff:
	mkdir -p $(HANDOFF)/output_channel $(HANDOFF)/splitter_core
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEW_DIR)/output_channel.lef \
	    $(CHANNEL_VIEW_DIR)/output_channel_*.lib $(HANDOFF)/output_channel/
	cp $(BUILD)/signoff/output_channel/layout/final.v $(HANDOFF)/output_channel/output_channel.v
	cp $(BUILD)/signoff/output_channel/parasitics/*.spef $(HANDOFF)/output_channel/
	cp constraints/output_channel/*.sdc $(HANDOFF)/output_channel/
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF)/splitter_core/splitter_core.gds
	cp $(BUILD)/signoff/splitter_core/layout/final.v $(HANDOFF)/splitter_core/splitter_core.v
	cp $(BUILD)/signoff/splitter_core/parasitics/*.spef $(HANDOFF)/splitter_core/
	cp constraints/splitter_core/*.sdc $(HANDOFF)/splitter_core/
