# Reconfigurable DSP array

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
CORES ?= 4

export TMPDIR ?= /tmp

.PHONY: all ci test cases cases-check model-check bench bench-cluster fourstate early early-cluster early-top lint signoff clean

all: top-place

# Tests run by CI
ci test:
	bash scripts/ci.sh

# Reference model
model-check:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

LINT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RTL_FILES = rtl/rda_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/cluster/*.sv) $(wildcard rtl/top/*.sv)

lint:
	mkdir -p $(BUILD)/lint
	python3 scripts/cell_stubs.py $(LINT_LIB) $(BUILD)/lint/cells.v $(RTL_FILES)
	printf '`verilator_config\nlint_off -file "*/sky130_sram_macros/*"\n' > $(BUILD)/lint/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --timing \
	  --top-module rda $(BUILD)/lint/kit.vlt $(RTL_FILES) $(BUILD)/lint/cells.v \
	  $(SRAM_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Function checks of the sign-off command
bench:
	signoff run signoff/rda.toml -j $(CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rda.function

bench-cluster:
	signoff run signoff/rda_cluster.toml -j $(CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rda_cluster.function

fourstate:
	bash scripts/fourstate.sh

# Early constraint checks
early: early-cluster early-top

early-cluster: cluster-place
	signoff run signoff/rda_cluster.toml -j $(CORES) --early $(CLUSTER_PLACED_ODB) --out $(BUILD)/signoff/rda_cluster.early

early-top: top-synth
	signoff run signoff/rda.toml -j $(CORES) --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/rda.early

include flow/flow.mk
include scripts/checks.mk

# Whole build to GDS and the full sign-off of both levels
# The cluster is finished and its views are written from the routed database before the top starts,
# so the top is placed and routed with the final abstract.
.PHONY: top-final handoff

top-final: top-place
	$(TOP_FLOW) cts route finish

signoff: cluster-final
	$(MAKE) --no-print-directory cluster-views
	$(MAKE) --no-print-directory top-final
	signoff run signoff/rda_cluster.toml -j $(CORES) --out $(BUILD)/signoff/rda_cluster
	signoff run signoff/rda.toml -j $(CORES) --out $(BUILD)/signoff/rda
	$(MAKE) --no-print-directory project-checks

# Hand-off views for chip integration
HANDOFF = $(BUILD)/handoff

handoff: signoff
	mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/
	cp $(BUILD)/signoff/rda/parasitics/*.spef $(HANDOFF)/
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(HANDOFF)) \
	    VIEW_SDC=$(abspath constraints/rda.views.sdc) RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cp -r $(CLUSTER_VIEWS) $(HANDOFF)/rda_cluster
	cp $(CLUSTER_RESULTS)/6_final.gds $(HANDOFF)/rda_cluster/
	cp views/dual_adc12/* $(HANDOFF)/

clean:
	rm -rf $(BUILD)/*
