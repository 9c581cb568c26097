# COULEE-VTX build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 8

# Speed grade and derivative
# GRADE=1100 builds the 1.1 GHz grade of release 1.1, and GRADE=compact its compact
# derivative, each in a folder of its own under the build folder, from the patched copy of
# the sources that the 900 MHz build keeps. The grade's top takes its own files from the
# copy with the AXI4-Lite slave mended. The constraints read the grade from SPEED_GRADE and
# the derivative from DERIVATIVE. The derivative's levels carry spare cells.
GRADE ?= 900
ROOT_BUILD := $(BUILD)
ifeq ($(GRADE),1100)
override BUILD := $(ROOT_BUILD)/grade-1100
export SPEED_GRADE := 1100
unexport DERIVATIVE
CORE_PERIOD_NS := 0.909
GRADE_SUFFIX := _1100
FLOW_RTL_DIR := $(ROOT_BUILD)/eco/src/rtl
FLOW_RTL_READY := $(ROOT_BUILD)/eco/src/applied
FLOW_TOP_RTL_DIR := $(ROOT_BUILD)/eco-csr/src/rtl
FLOW_TOP_RTL_READY := $(ROOT_BUILD)/eco-csr/src/applied
else ifeq ($(GRADE),900)
unexport SPEED_GRADE DERIVATIVE
CORE_PERIOD_NS := 1.111
GRADE_SUFFIX :=
FLOW_RTL_DIR := rtl
FLOW_RTL_READY :=
else ifeq ($(GRADE),compact)
override BUILD := $(ROOT_BUILD)/compact
unexport SPEED_GRADE
export DERIVATIVE := compact
CORE_PERIOD_NS := 1.111
GRADE_SUFFIX := _compact
FLOW_RTL_DIR := $(ROOT_BUILD)/eco/src/rtl
FLOW_RTL_READY := $(ROOT_BUILD)/eco/src/applied
SPARE_LEVELS := vtx_tile coulee_vtx
SPARE_CHECK_LEVELS := $(SPARE_LEVELS)
TILE_UTILIZATION_PCT := 70
else
$(error GRADE must be 900, 1100 or compact)
endif

.PHONY: all cases sim ci ci-function ci-early signoff views clean design-json

all: cases sim

# Top of the current release
# The checks, the gate-level runs and the views take the top changed by the ECO and the
# bench of the mended copy. TOP_RESULT_DIR=$(BUILD)/coulee_vtx TOP_BENCH_FILE=tb/coulee_vtx_tb.sv
# takes release 1.0's top.
# The 1.1 GHz grade lays out the mended top in full, so its top is the flow's own. The
# compact derivative's top is release 1.1's function, with the bench of that copy.
TOP_RESULT_DIR ?= $(BUILD)/coulee_vtx$(if $(GRADE_SUFFIX),,_eco)

# Compact top of release 1.4
# With GRADE=compact, TOP_RESULT_DIR=$(BUILD)/coulee_vtx_metal_eco takes the top changed in
# metal on release 1.3's layout, with the bench of the second patched copy. Its check results
# carry the name of its sign-off level, its views and their timing go to folders of their
# own, and its scan chains must keep the lengths of release 1.3's top.
ECO_SPARE_DIR := $(BUILD)/coulee_vtx_metal_eco
SPARE_ECO_NAME := coulee_vtx_compact_eco
SPARE_ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(SPARE_ECO_NAME)
SPARE_ECO_TOP := $(if $(filter compact,$(GRADE)),$(filter $(abspath $(ECO_SPARE_DIR)),$(abspath $(TOP_RESULT_DIR))))
TOP_BENCH_FILE ?= $(ROOT_BUILD)/$(if $(SPARE_ECO_TOP),eco-compact,$(if $(filter compact,$(GRADE)),eco,eco-csr))/src/tb/coulee_vtx_tb.sv
ifneq ($(SPARE_ECO_TOP),)
CHECK_TOP_NAME := $(SPARE_ECO_NAME)
TOP_SIGNOFF_DIR := $(SPARE_ECO_SIGNOFF_DIR)
SCAN_START_DIR := $(BUILD)/coulee_vtx
VIEWS_SUFFIX := -metal-eco
endif

include model/model.mk
include tb/tb.mk
include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include scripts/checks/checks.mk
include scripts/power_sources.mk
include flow/views.mk
include eco/eco.mk
include eco/csr.mk
include eco/compact.mk
include flow/eco.mk
include flow/spare_eco.mk
include formal/mutants.mk
include formal/counter.mk
include formal/busy.mk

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

# Constraints of the 1.1 GHz grade under the early sign-off: the placed tile and the synthesized top
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(ROOT_BUILD)
ci-early-grade: eco-sources
	@$(GRADE_MAKE) GRADE=1100 tile-place top-synth
	signoff run signoff/vtx_tile_1100.toml --early $(ROOT_BUILD)/grade-1100/vtx_tile/place.def \
	  --out $(ROOT_BUILD)/ci/vtx_tile_1100.early
	signoff run signoff/coulee_vtx_1100.toml --early $(ROOT_BUILD)/grade-1100/coulee_vtx/synth/synth.v \
	  --out $(ROOT_BUILD)/ci/coulee_vtx_1100.early

# Constraints of the compact derivative under the early sign-off: the placed tile with its
# spares and the synthesized top
ci-early-compact: eco-sources
	@$(GRADE_MAKE) GRADE=compact tile-place top-synth
	@$(GRADE_MAKE) GRADE=compact tile-check
	signoff run signoff/vtx_tile_compact.toml --early $(ROOT_BUILD)/compact/vtx_tile/place.def \
	  --out $(ROOT_BUILD)/ci/vtx_tile_compact.early
	signoff run signoff/coulee_vtx_compact.toml --early $(ROOT_BUILD)/compact/coulee_vtx/synth/synth.v \
	  --out $(ROOT_BUILD)/ci/coulee_vtx_compact.early

# Test command of the continuous integration
# The benches also run at two fit contexts, the value at which the throughput limits are stated,
# the patched copies of releases 1.1 and 1.4 run their own lock, design and bench checks, every
# bench run of release 1.4 runs in the simulator, since its sign-off takes twelve of them, and
# the 1.1 GHz grade's and the compact derivative's constraints pass the early sign-off.
ci: model-test ci-function ci-eco ci-eco-compact sim-eco-compact-top sim-contexts2 ci-flow ci-early ci-early-grade \
  ci-early-compact

# Sign-off of every build
# The builds' layouts, sign-offs, checks and views run as one job graph, side by side within
# the machine's memory and cores, with the four top sign-offs in series and every layout run
# at its pinned thread count (runs/release-schedule.rst). The 900 MHz engine of release 1.1
# comes first, because the 1.1 GHz grade and the compact derivative start from its patched
# sources and are held to its ports, and the compact top of release 1.4 (compact-eco) comes
# after the derivative, because it is changed in metal on the derivative's layout.
# SIGNOFF_GRADES=900, 1100, compact or compact-eco runs some builds with the jobs that they
# need, and signoff-plan prints the order and the expected times.
SIGNOFF_GRADES ?= 900 1100 compact compact-eco
SIGNOFF_SCHEDULE = $(PYTHON) scripts/signoff_schedule.py --build $(ROOT_BUILD) --threads $(THREADS) \
  --builds $(SIGNOFF_GRADES) $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record)
signoff:
	$(SIGNOFF_SCHEDULE)
signoff-plan:
	@$(SIGNOFF_SCHEDULE) --dry-run

# One grade: both levels, the project's checks, the gate-level runs and the views
# Every check runs even after a failure, so that one run lists every miss. At 900 MHz the
# top is the one changed by ECO on the released database, whose rebuilt databases must equal
# release 1.0's. The 1.1 GHz grade and the derivative first make sure that the released
# databases they are held to are built, with the tile's views that the released top needs.
# The tiles' views must equal those of releases 1.1, 1.2 and 1.3, and the derivative's top
# views release 1.3's. The mended tops of the engine and the grade have no released views yet.
GATES_TESTS_RELEASE := workload core_reset stall_counter
ifeq ($(GRADE),900)
GRADE_TOP_SIGNOFF := eco-signoff
GRADE_TOP_NAME := coulee_vtx_eco
RELEASE_DIGESTS := runs/release-1.0.sha256
RELEASE_TILE_DIGESTS := runs/release-1.1.sha256
else ifeq ($(GRADE),1100)
GRADE_TOP_SIGNOFF := top-signoff
GRADE_TOP_NAME := coulee_vtx
RELEASE_DIGESTS :=
RELEASE_TILE_DIGESTS := runs/release-1.2.sha256
else
GRADE_TOP_SIGNOFF := top-signoff
GRADE_TOP_NAME := coulee_vtx
RELEASE_DIGESTS := runs/release-1.3.sha256
RELEASE_TILE_DIGESTS :=
endif
GRADE_VIEWS_CHECK := $(if $(RELEASE_DIGESTS)$(RELEASE_TILE_DIGESTS),check-release-views)
signoff-grade:
	@$(if $(GRADE_SUFFIX),$(GRADE_MAKE) GRADE=900 tile-final tile-views eco-final || exit 1;) \
	failed=""; \
	$(MAKE) tile-signoff SIGNOFF_OUT=$(BUILD)/signoff/vtx_tile || failed="$$failed vtx_tile$(GRADE_SUFFIX)"; \
	$(MAKE) $(GRADE_TOP_SIGNOFF) SIGNOFF_OUT=$(BUILD)/signoff/$(GRADE_TOP_NAME) || failed="$$failed $(GRADE_TOP_NAME)$(GRADE_SUFFIX)"; \
	$(MAKE) tile-check top-check || failed="$$failed floorplan-checks"; \
	$(MAKE) checks || failed="$$failed checks"; \
	$(MAKE) sim-gates GATES_TESTS='$(GATES_TESTS_RELEASE)' || failed="$$failed sim-gates"; \
	$(MAKE) check-power-sources || failed="$$failed power-sources"; \
	if [ -n "$$failed" ]; then echo "signoff: grade $(GRADE) failed:$$failed"; exit 1; fi; \
	echo "signoff: grade $(GRADE): both levels and the project's checks passed"; \
	$(MAKE) views || { echo "signoff: grade $(GRADE): views failed"; exit 1; }; \
	$(MAKE) check-views $(GRADE_VIEWS_CHECK) || { echo "signoff: grade $(GRADE): checks of the views failed"; exit 1; }

# Released databases and views against the digests of their release runs
# At 900 MHz the rebuilt GDS and netlists must equal release 1.0's and the tile's views
# release 1.1's, the 1.1 GHz grade's tile views release 1.2's and the compact derivative's
# views release 1.3's.
check-release-views:
	@mkdir -p $(BUILD)/views-check
	@failed=""; \
	for digests in $(RELEASE_TILE_DIGESTS); do \
	  tile_digests=$(BUILD)/views-check/$$(basename $$digests .sha256).$(TILE).sha256; \
	  grep '  build/views/$(TILE)/' $$digests > $$tile_digests; \
	  $(PYTHON) scripts/check_release_digests.py $$tile_digests --build $(BUILD) || failed="$$failed $$tile_digests"; \
	done; \
	for digests in $(RELEASE_DIGESTS); do \
	  $(PYTHON) scripts/check_release_digests.py $$digests --build $(BUILD) || failed="$$failed $$digests"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-release-views: failed:$$failed"; exit 1; fi

# The same comparison with one digest changed must fail
RELEASE_VIEW_DIGESTS := $(lastword $(RELEASE_TILE_DIGESTS) $(RELEASE_DIGESTS))
check-release-views-bad:
	@mkdir -p $(BUILD)/views-check
	@awk '!done && /^[0-9a-f]{64}  /{ $$1 = "0" substr($$1, 2); done = 1 } { print }' $(RELEASE_VIEW_DIGESTS) \
	  > $(BUILD)/views-check/release-bad.sha256
	@if $(PYTHON) scripts/check_release_digests.py $(BUILD)/views-check/release-bad.sha256 --build $(BUILD) \
	  > $(BUILD)/views-check/release-bad.log; then echo "check-release-views-bad: a changed digest passed"; exit 1; fi
	@grep -c ': FAILED$$' $(BUILD)/views-check/release-bad.log | grep -qx 1 \
	  || { echo "check-release-views-bad: not exactly the changed digest failed"; exit 1; }
	@echo "check-release-views-bad: the changed digest failed, as it must"

# Compact top of release 1.4: the change, its sign-off, the checks, the gate-level runs and the views
# The step makes sure that release 1.3's compact databases are built, and the change then
# starts from them only if they equal release 1.3's digests. The tile is signed off again only
# when its run is missing, because the change leaves it as released and the top's sign-off
# holds that run to the same GDS. Every check runs even after a failure, and the tile's views
# beside the changed top must equal release 1.3's.
SPARE_ECO_GATES_TESTS := $(GATES_TESTS_RELEASE) status_dropped output_idle reset_first_access
SPARE_ECO_MAKE = $(MAKE) TOP_RESULT_DIR=$(ECO_SPARE_DIR)
signoff-spare-eco:
	@$(if $(filter compact,$(GRADE)),true,echo "signoff-spare-eco: needs GRADE=compact"; exit 1)
	@$(MAKE) tile-final tile-views top-final || exit 1; \
	$(SPARE_ECO_MAKE) spare-eco-final || { echo "signoff: compact-eco: the change was not made"; exit 1; }; \
	failed=""; \
	if [ ! -f $(BUILD)/signoff/vtx_tile/report.json ]; then \
	  $(MAKE) tile-signoff SIGNOFF_OUT=$(BUILD)/signoff/vtx_tile || failed="$$failed vtx_tile$(GRADE_SUFFIX)"; \
	fi; \
	$(SPARE_ECO_MAKE) spare-eco-signoff SIGNOFF_OUT=$(SPARE_ECO_SIGNOFF_DIR) || failed="$$failed $(SPARE_ECO_NAME)"; \
	$(SPARE_ECO_MAKE) checks || failed="$$failed checks"; \
	$(SPARE_ECO_MAKE) sim-gates GATES_TESTS='$(SPARE_ECO_GATES_TESTS)' || failed="$$failed sim-gates"; \
	$(MAKE) check-power-sources || failed="$$failed power-sources"; \
	if [ -n "$$failed" ]; then echo "signoff: compact-eco failed:$$failed"; exit 1; fi; \
	echo "signoff: compact-eco: the changed top and the project's checks passed"; \
	$(SPARE_ECO_MAKE) views || { echo "signoff: compact-eco: views failed"; exit 1; }; \
	$(SPARE_ECO_MAKE) check-views check-spare-eco-tile-views \
	  || { echo "signoff: compact-eco: checks of the views failed"; exit 1; }

# Tile views beside the changed compact top against release 1.3's
SPARE_ECO_TILE_DIGESTS = $(VIEW_CHECK_DIR)/release-1.3.$(TILE).sha256
check-spare-eco-tile-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	@grep '  build/views/$(TILE)/' runs/release-1.3.sha256 \
	  | sed -e 's|  build/views/|  build/$(notdir $(VIEWS_DIR))/|' > $(SPARE_ECO_TILE_DIGESTS)
	@$(PYTHON) scripts/check_release_digests.py $(SPARE_ECO_TILE_DIGESTS) --build $(BUILD)

.PHONY: signoff-plan ci-early-grade ci-early-compact signoff-grade check-release-views check-release-views-bad signoff-spare-eco \
  check-spare-eco-tile-views

# Hand-off views of each level: GDS, LEF, netlist, and by corner Liberty, SPEF and resolved SDC
# of each mode, and a manifest that ties them to the commit and to each level's sign-off run
# The SPEF files are those of the level's sign-off run, because the flow's own extraction
# leaves out the resistance of the vias.
# The top and its sign-off run are those that TOP_RESULT_DIR and TOP_SIGNOFF_DIR name.
VIEWS_DIR := $(BUILD)/views$(VIEWS_SUFFIX)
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
