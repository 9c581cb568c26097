# COULEE-VTX build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 4

.PHONY: all cases sim ci ci-function ci-early signoff views clean design-json

all: cases sim

include model/model.mk
include tb/tb.mk
include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include scripts/checks/checks.mk

# Regenerate the design descriptions from the RTL tree
design-json:
	$(PYTHON) scripts/gen_design_json.py

# Sign-off of sources and benches at both levels
ci-function:
	signoff run signoff/vtx_tile.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/vtx_tile.function
	signoff run signoff/coulee_vtx.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/coulee_vtx.function

# Constraints of both levels under the early sign-off
ci-early: ci-flow
	signoff run signoff/vtx_tile.toml --early $(BUILD)/vtx_tile/place.def --out $(BUILD)/ci/vtx_tile.early
	signoff run signoff/coulee_vtx.toml --early $(BUILD)/coulee_vtx/synth/synth.v --out $(BUILD)/ci/coulee_vtx.early

# Test command of the continuous integration
ci: model-test ci-function ci-flow ci-early

clean:
	rm -rf $(BUILD)/*
