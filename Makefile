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
# The views are written from the routed databases and the sign-off run's parasitics, so a
# finished sign-off can be handed off again without rebuilding, as in
# make handoff-views handoff-check SIGNOFF_TOP_OUT=... SIGNOFF_CLUSTER_OUT=...
HANDOFF ?= $(BUILD)/handoff

.PHONY: handoff-views handoff-check

handoff: signoff
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views:
	HANDOFF_OUT=$(HANDOFF) HANDOFF_CORNERS="$(VIEW_CORNERS)" bash scripts/handoff_views.sh \
	  $(CLUSTER_RESULTS) $(SIGNOFF_CLUSTER_OUT) $(TOP_RESULTS) $(SIGNOFF_TOP_OUT)

handoff-check:
	HANDOFF_OUT=$(HANDOFF) HANDOFF_CORNERS="$(VIEW_CORNERS)" bash scripts/handoff_check.sh

clean:
	rm -rf $(BUILD)/*
