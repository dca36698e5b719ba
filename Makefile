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

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module rda rtl/rda_pkg.sv rtl/lib/*.sv rtl/cluster/*.sv rtl/top/*.sv

# Function checks of the sign-off command
bench:
	signoff run signoff/rda.toml -j $(CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/rda.function

bench-cluster:
	signoff run signoff/rda_cluster.toml -j $(CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/rda_cluster.function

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

clean:
	rm -rf $(BUILD)/*
