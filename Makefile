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
include doc/tools/Makefile.doc
include tests/formal/Makefile.formal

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

sim: sim-build
	tests/run_bench.sh $(BUILD)/sim/obj/Vsplitter_core_tb

.PHONY: sim-build
sim-build:
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(JOBS) -Wno-fatal --timescale 1ns/1ps --top-module splitter_core_tb \
	    -Mdir $(BUILD)/sim/obj tb/models/ICGx1_ASAP7_75t_R.sv $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP) $(TB_FILES)

# CI SUITE
test:
	tests/ci_suite.sh

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, then the command at each level,
# the own checks and the shift simulation on the final netlists. It takes
# hours and runs outside CI.
.PHONY: signoff signoff-channel signoff-top channel-build release-check handoff

# The partition's sign-off run goes side by side with the top's flow,
# which needs only the partition's views. Every step runs even when one
# before it fails, and the target fails at the end. A release passes
# SIGNOFF_FLAGS=--record, then runs release-check, which holds both levels
# to the release bars and compares their figures with that record.
signoff:
	$(MAKE) --no-print-directory channel-build
	status=0; \
	$(SIGNOFF) run signoff/output_channel.toml -j 6 $(SIGNOFF_FLAGS) > $(BUILD)/signoff_output_channel.log 2>&1 & \
	channel=$$!; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	wait $$channel || status=1; \
	tail -n 3 $(BUILD)/signoff_output_channel.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE_DB=6_final || status=1; \
	exit $$status

release-check:
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF) run signoff/output_channel.toml --release -j 6 --out $(BUILD)/signoff/release_output_channel \
	    > $(BUILD)/signoff/release_output_channel.log 2>&1 & channel=$$!; \
	$(SIGNOFF) run signoff/splitter_core.toml --release -j 8 --out $(BUILD)/signoff/release_splitter_core \
	    > $(BUILD)/signoff/release_splitter_core.log 2>&1 || status=1; \
	wait $$channel || status=1; \
	tail -n 3 $(BUILD)/signoff/release_output_channel.log $(BUILD)/signoff/release_splitter_core.log; \
	exit $$status

channel-build:
	$(MAKE) --no-print-directory channel-synth channel-floorplan channel-place channel-cts \
	    channel-grt channel-route channel-finish channel-views

signoff-channel: channel-build
	$(SIGNOFF) run signoff/output_channel.toml -j $(JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) --no-print-directory top-views top-synth top-floorplan top-place top-cts \
	    top-grt top-route top-final top-eco
	$(SIGNOFF) run signoff/splitter_core.toml -j $(JOBS) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both
# levels, from the last whole sign-off run of each level. MANIFEST.txt in
# the hand-off names the source of every file.
HANDOFF_DIR             ?= $(BUILD)/handoff
HANDOFF_CHANNEL_SIGNOFF ?= $(BUILD)/signoff/output_channel
HANDOFF_TOP_SIGNOFF     ?= $(BUILD)/signoff/splitter_core
HANDOFF_CHANNEL_VIEWS   ?= $(CHANNEL_VIEW_DIR)
HANDOFF_CHANNEL_GDS     ?= $(CHANNEL_RESULTS)/6_final.gds
HANDOFF_TOP_GDS         ?= $(TOP_FINAL_RESULTS)/6_final.gds
HANDOFF_CONSTRAINTS     ?= constraints
HANDOFF_MODES           ?= func mbist shift capture

HANDOFF_SOURCES = HANDOFF_CHANNEL_SIGNOFF=$(HANDOFF_CHANNEL_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
                  HANDOFF_CHANNEL_VIEWS=$(HANDOFF_CHANNEL_VIEWS) HANDOFF_CHANNEL_GDS=$(HANDOFF_CHANNEL_GDS) \
                  HANDOFF_TOP_GDS=$(HANDOFF_TOP_GDS) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
                  HANDOFF_MODES="$(HANDOFF_MODES)"

.PHONY: handoff-readback handoff-readback-cases

handoff:
	$(HANDOFF_SOURCES) PYTHON_EXE=$(PYTHON_EXE) flow/scripts/handoff_write.sh $(HANDOFF_DIR)

# READ-BACK
# Every view of the hand-off is read in KLayout or in sta, one sta session
# for each level, corner and mode. The logs go next to the hand-off.
HANDOFF_LOGS    ?= $(dir $(HANDOFF_DIR:%/=%))handoff_readback
HANDOFF_THREADS ?= 4

handoff-readback:
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) HANDOFF_MODES="$(HANDOFF_MODES)" \
	  flow/scripts/handoff_readback.sh $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_THREADS)

# Each case in tests/cases/handoff_*.sed edits one file of a copy of the
# hand-off, and the read-back must fail on it with the case's "Expected:"
# lines.
HANDOFF_CASES     = $(wildcard tests/cases/handoff_*.sed)
HANDOFF_CASES_OUT ?= $(dir $(HANDOFF_DIR:%/=%))handoff_cases

handoff-readback-cases:
	@failed=""; \
	for case in $(HANDOFF_CASES); do \
	  FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) HANDOFF_MODES="$(HANDOFF_MODES)" flow/scripts/handoff_case.sh $$case $(HANDOFF_DIR) \
	    $(HANDOFF_CASES_OUT)/$$(basename $$case .sed) $(HANDOFF_THREADS) || failed="$$failed $$case"; \
	done; \
	if [ -z "$(HANDOFF_CASES)" ]; then echo "no case in tests/cases/handoff_*.sed"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "Hand-off cases failed:$$failed"; exit 1; fi

# DOCUMENT TABLES
# The chain table of the test note, from the chain lists that
# make top-scan SCAN_STAGE_DB=6_final writes on the final databases. The
# run names go into the table's title.
DOC_TOP_RUN     ?= run 21
DOC_CHANNEL_RUN ?= run 21

.PHONY: doc-tables

doc-tables:
	mkdir -p doc/generated
	tclsh doc/tools/chain_table.tcl $(SCAN_WORK)/channel/chains.tsv $(SCAN_WORK)/top/chains.tsv \
	    "$(DOC_CHANNEL_RUN)" "$(DOC_TOP_RUN)" doc/generated/chain_table.rst

# BIST RESULT STABILITY
# The top bench with one result bit flipped in the first report cycle must
# stop on the BIST controller's stability assertion.
.PHONY: bist-results-case
bist-results-case:
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(JOBS) -Wno-fatal --timescale 1ns/1ps --top-module splitter_core_tb \
	    -Mdir $(BUILD)/sim/obj_results_case tb/models/ICGx1_ASAP7_75t_R.sv \
	    $(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP) $(TB_FILES) tests/cases/bist_results_case.sv
	@log=$(BUILD)/sim/bist_results_case.log; \
	if $(BUILD)/sim/obj_results_case/Vsplitter_core_tb +test=bist_fault +seed=1 +sram_fault=13 +sram_fault_addr=90 \
	    +sram_fault_bit=77 +period_ns=0.8417 > $$log 2>&1; then \
	  echo "CASE NOT CAUGHT: bist_results_case (log $$log)"; exit 1; \
	fi; \
	grep -q "Assertion failed in .*u_mbist" $$log || { echo "CASE FAILED OTHERWISE: no assertion of u_mbist in $$log"; exit 1; }; \
	echo "case caught: bist_results_case"

# SRAM RE-READ CHECK
# The top bench on a copy of the RTL that reads every line buffer word twice
# in its slot must stop on the SRAM model's re-read check.
.PHONY: bench-reread-case
REREAD_CASE = tests/cases/bench_sram_reread.patch
REREAD_COPY = $(BUILD)/sim/reread_case

bench-reread-case:
	rm -rf $(REREAD_COPY) && mkdir -p $(REREAD_COPY)
	cp -r rtl $(REREAD_COPY)/
	patch -s -p1 -d $(REREAD_COPY) < $(REREAD_CASE)
	verilator --binary --timing -j $(JOBS) -Wno-fatal --timescale 1ns/1ps --top-module splitter_core_tb \
	    -Mdir $(REREAD_COPY)/obj tb/models/ICGx1_ASAP7_75t_R.sv \
	    $(addprefix $(REREAD_COPY)/,$(RTL_COMMON) $(RTL_CHANNEL) $(RTL_TOP)) $(TB_FILES)
	@log=$(REREAD_COPY)/run.log; \
	if $(REREAD_COPY)/obj/Vsplitter_core_tb +test=workload +seed=1 +period_ns=0.8417 > $$log 2>&1; then \
	  echo "CASE NOT CAUGHT: bench_sram_reread (log $$log)"; exit 1; \
	fi; \
	expected=$$(sed -n 's/^# Expected: //p' $(REREAD_CASE)); \
	[ -n "$$expected" ] || { echo "CASE FAILED OTHERWISE: no Expected line in $(REREAD_CASE)"; exit 1; }; \
	grep -qF "$$expected" $$log || { echo "CASE FAILED OTHERWISE: '$$expected' not in $$log"; exit 1; }; \
	echo "case caught: bench_sram_reread"
