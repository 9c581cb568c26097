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
# The benches also run at two fit contexts, the value at which the throughput limits are stated.
ci: model-test ci-function sim-contexts2 ci-flow ci-early

# Both levels to GDS, the sign-off of each, then the project's own checks, and the hand-off
# views once every one has passed
# Every check runs even after a failure, so that one run lists every miss.
signoff:
	@failed=""; \
	$(MAKE) tile-signoff SIGNOFF_OUT=$(BUILD)/signoff/vtx_tile || failed="$$failed vtx_tile"; \
	$(MAKE) top-signoff SIGNOFF_OUT=$(BUILD)/signoff/coulee_vtx || failed="$$failed coulee_vtx"; \
	$(MAKE) checks || failed="$$failed checks"; \
	$(MAKE) sim-gates || failed="$$failed sim-gates"; \
	$(MAKE) check-power-sources || failed="$$failed power-sources"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the project's checks passed"; \
	$(MAKE) views || { echo "signoff: views failed"; exit 1; }; \
	$(MAKE) check-views || { echo "signoff: timing of the views failed"; exit 1; }

# Hand-off views of each level: GDS, LEF, netlist, and by corner Liberty, SPEF and resolved SDC
# of each mode, and a manifest that ties them to the commit and to each level's sign-off run
# The SPEF files are those of the level's sign-off run, because the flow's own extraction
# leaves out the resistance of the vias.
VIEWS_DIR := $(BUILD)/views
views: tile-final tile-views top-final top-views views-sdc
	@rm -rf $(VIEWS_DIR)
	@for level in vtx_tile coulee_vtx; do \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(BUILD)/$$level/views/$$level.lef \
	    $(BUILD)/$$level/views/$${level}_*.lib $(VIEWS_DIR)/$$level/ || exit 1; \
	  for corner in SS TT FF; do \
	    cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $(VIEWS_DIR)/$$level/$${level}_$$corner.spef || exit 1; \
	    for mode in func shift; do \
	      cp $(BUILD)/$$level/views/$$level.$$mode.$$corner.sdc $(VIEWS_DIR)/$$level/ || exit 1; \
	    done; \
	  done; \
	done
	@$(PYTHON) scripts/views_manifest.py --views $(VIEWS_DIR) --signoff $(BUILD)/signoff vtx_tile coulee_vtx
	@echo "views: written to $(VIEWS_DIR)"

clean:
	rm -rf $(BUILD)/*
