# Hitching eFPGA: build, checks and sign-off
# Every target runs from the project root. Results go to build/.
SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CORES ?= 8

include flow/partition.mk
include flow/top.mk
include flow/scan.mk
include flow/checks.mk
include flow/handoff.mk
include flow/sta_loop.mk

.PHONY: all model-check vectors bench function early check ci ci-flow signoff own-checks fourstate-final

all: partition-handoff top-handoff

# Reference model and test vectors
model-check:
	python3 tests/model_selftest.py
	python3 tools/make_vectors.py --check

vectors:
	python3 tools/make_vectors.py

# Testbench and mutants on the RTL
bench:
	signoff run signoff/efpga_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run signoff/efpga_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps of both levels before routing
early: partition-early top-early

# Floorplan and scan targets of both levels
check: top-check

# Sign-off of both levels from a clean checkout, then the project's own checks
# Each level's run has its own folder. Both run to the end before the verdict.
signoff: all
	status=0; \
	signoff run signoff/efpga_partition.toml -j $(SIGNOFF_CORES) --out build/signoff/efpga_partition || status=1; \
	signoff run signoff/efpga_top.toml -j $(SIGNOFF_CORES) --out build/signoff/efpga_top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# The four-state run on the final netlists is a prerequisite of its own, so
# that make -k runs it when another check has failed.
own-checks: flat-timing hop-table measure scan-sim check fourstate-final

fourstate-final:
	$(MAKE) --no-print-directory fourstate FOURSTATE_BUILD=build/fourstate_final \
	  FOURSTATE_PARTITION=build/partition/final/efpga_partition.v FOURSTATE_TOP=build/top/final/efpga_top.v

# Continuous integration
# The mutants take about 20 minutes on eight cores, so they run beside the
# flow, which takes four.
# CI places the top on views of the placed partition, not the routed one.
ci-flow:
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=4_place \
	  partition-place partition-loops partition-views abstract-table-check top-place early check fourstate

ci: model-check
	mkdir -p build
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & functional=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$functional; status=$$?; \
	tail -n 30 build/ci_function.log; \
	failed=$$(( (flow != 0) + (status != 0) )); \
	echo "ci: $$(( 2 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset check of the synthesized netlists (Icarus)
# Icarus wants the SRAM model's memory declared ahead of its first use, so
# the run takes a copy with the declaration moved up.
FOURSTATE_BUILD = build/fourstate
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: fourstate
FOURSTATE_PARTITION ?= build/partition/1_synth.v
FOURSTATE_TOP ?= build/top/1_synth.v
fourstate: $(FOURSTATE_PARTITION) $(FOURSTATE_TOP) tests/fourstate/efpga_fourstate_tb.v
	mkdir -p $(FOURSTATE_BUILD)
	awk '/^reg \[DATA_WIDTH-1:0\] +mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' \
	  $(SRAM_MODEL) > $(FOURSTATE_BUILD)/sram.v
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I$(CELL_MODELS) -o $(FOURSTATE_BUILD)/fourstate.vvp \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(FOURSTATE_BUILD)/sram.v \
	  $(FOURSTATE_PARTITION) $(FOURSTATE_TOP) tests/fourstate/efpga_fourstate_tb.v
	timeout 600 vvp -n $(FOURSTATE_BUILD)/fourstate.vvp > $(FOURSTATE_BUILD)/fourstate.log 2>&1 || true
	tail -3 $(FOURSTATE_BUILD)/fourstate.log
	grep -q '^FOURSTATE PASS' $(FOURSTATE_BUILD)/fourstate.log
