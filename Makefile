# COULEE-VTX build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 4

.PHONY: all cases sim ci ci-function ci-early signoff views clean design-json

all: cases sim

# Top of the current release
# The checks, the gate-level runs and the views take the top changed by the ECO of 1.1 and
# its patched bench. TOP_RESULT_DIR=$(BUILD)/coulee_vtx TOP_BENCH_FILE=tb/coulee_vtx_tb.sv
# takes release 1.0's top.
TOP_RESULT_DIR ?= $(BUILD)/coulee_vtx_eco
TOP_BENCH_FILE ?= $(BUILD)/eco/src/tb/coulee_vtx_tb.sv

include model/model.mk
include tb/tb.mk
include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include scripts/checks/checks.mk
include scripts/power_sources.mk
include flow/views.mk
include eco/eco.mk
include flow/eco.mk

# Regenerate the design descriptions from the RTL tree
design-json:
	$(PYTHON) scripts/gen_design_json.py

# Sign-off of sources, benches, coverage and mutants at both levels
ci-function:
	signoff run signoff/vtx_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/vtx_tile.function
	signoff run signoff/coulee_vtx.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/coulee_vtx.function

# Constraints of both levels under the early sign-off
ci-early: ci-flow
	signoff run signoff/vtx_tile.toml --early $(BUILD)/vtx_tile/place.def --out $(BUILD)/ci/vtx_tile.early
	signoff run signoff/coulee_vtx.toml --early $(BUILD)/coulee_vtx/synth/synth.v --out $(BUILD)/ci/coulee_vtx.early

# Test command of the continuous integration
# The benches also run at two fit contexts, the value at which the throughput limits are stated,
# and the patched copy of release 1.1 runs its own lock, design and bench checks.
ci: model-test ci-function ci-eco sim-contexts2 ci-flow ci-early

# Release 1.1: the tile, and the top changed by ECO on the released database
# Both released levels are built to GDS first, because the ECO starts from the released top.
# The project's checks, the gate-level runs and the views then take the changed top and its
# patched bench. Every check runs even after a failure, so that one run lists every miss.
RELEASE_TOP = TOP_RESULT_DIR=$(ECO_TOP_DIR) TOP_BENCH_FILE=$(ECO_SRC)/tb/coulee_vtx_tb.sv
RELEASE_GATES_TESTS := workload core_reset stall_counter
signoff:
	@failed=""; \
	$(MAKE) tile-signoff SIGNOFF_OUT=$(BUILD)/signoff/vtx_tile || failed="$$failed vtx_tile"; \
	$(MAKE) eco-signoff SIGNOFF_OUT=$(BUILD)/signoff/coulee_vtx_eco || failed="$$failed coulee_vtx_eco"; \
	$(MAKE) checks $(RELEASE_TOP) || failed="$$failed checks"; \
	$(MAKE) sim-gates $(RELEASE_TOP) GATES_TESTS='$(RELEASE_GATES_TESTS)' || failed="$$failed sim-gates"; \
	$(MAKE) check-power-sources || failed="$$failed power-sources"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the tile, the changed top and the project's checks passed"; \
	$(MAKE) views $(RELEASE_TOP) || { echo "signoff: views failed"; exit 1; }; \
	$(MAKE) check-views $(RELEASE_TOP) || { echo "signoff: timing of the views failed"; exit 1; }

# Hand-off views of each level: GDS, LEF, netlist, and by corner Liberty, SPEF and resolved SDC
# of each mode, and a manifest that ties them to the commit and to each level's sign-off run
# The SPEF files are those of the level's sign-off run, because the flow's own extraction
# leaves out the resistance of the vias.
# The top and its sign-off run are those that TOP_RESULT_DIR and TOP_SIGNOFF_DIR name.
VIEWS_DIR := $(BUILD)/views
views: tile-final tile-views $(VIEW_TOP_FILES) views-sdc
	@rm -rf $(VIEWS_DIR)
	@set -- $(VIEW_LEVELS); \
	while [ $$# -gt 0 ]; do \
	  level=$$1 results=$$2 run=$$3; shift 3; \
	  echo "views: $$level from $$results and $$run"; \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  cp $$results/final/$$level.gds $$results/final/$$level.v $$results/views/$$level.lef \
	    $$results/views/$${level}_*.lib $(VIEWS_DIR)/$$level/ || exit 1; \
	  for corner in SS TT FF; do \
	    cp $$run/parasitics/$$corner.spef $(VIEWS_DIR)/$$level/$${level}_$$corner.spef || exit 1; \
	    for mode in func shift; do \
	      cp $$results/views/$$level.$$mode.$$corner.sdc $(VIEWS_DIR)/$$level/ || exit 1; \
	    done; \
	  done; \
	done
	@$(PYTHON) scripts/views_manifest.py --views $(VIEWS_DIR) $(VIEW_LEVELS)
	@echo "views: written to $(VIEWS_DIR)"

clean:
	rm -rf $(BUILD)/*
