# Project checks beside the sign-off command

include tools/checks/checks.mk

CHECKS := scripts/checks
CHECK_TILE := vtx_tile
CHECK_TOP := coulee_vtx

# Result folder and testbench of the top
# A folder other than the flow's own holds a top changed by an ECO on the released database.
# Its checks write to a CHECK_DIR named after that folder, beside those of the released top.
TOP_RESULT_DIR ?= $(BUILD)/$(CHECK_TOP)
TOP_BENCH_FILE ?= tb/coulee_vtx_tb.sv
TOP_ECO = $(filter-out $(abspath $(BUILD)/$(CHECK_TOP)),$(abspath $(TOP_RESULT_DIR)))
TOP_RESULT_TAG = $(if $(TOP_ECO),-$(notdir $(TOP_RESULT_DIR)))
eco_level = $(and $(TOP_ECO),$(filter $(CHECK_TOP),$(1)))

CHECK_DIR ?= $(BUILD)/checks$(TOP_RESULT_TAG)

# Name of a level in its result files
# A top changed in metal only is the same module under a sign-off level of its own, which
# CHECK_TOP_NAME names. The lines inside the files name the module.
CHECK_TOP_NAME ?= $(CHECK_TOP)
level_name = $(if $(filter $(CHECK_TOP),$(1)),$(CHECK_TOP_NAME),$(1))
LEVEL_NAME = $(call level_name,$(LEVEL))

CHECK_LEVELS := $(CHECK_TILE) $(CHECK_TOP)
CHECK_PACKAGE := rtl/vtx_pkg.sv
LEVEL ?= $(CHECK_TILE)
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
CHECK_PERIOD_NS := $(CORE_PERIOD_NS)
RUN_STEP = $(PYTHON) $(CHECKS)/run_step.py --level $(LEVEL)
CHECK_FAIL = $(PYTHON) $(CHECKS)/check_result.py --level $(LEVEL)
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks checks-selftest check-vt check-leakage check-leakage-closed check-utilization check-four-state check-scan-shift \
  check-clock-insertion check-flat-timing check-idle-ratio check-clock-slew check-spares CHECK_FORCE
CHECK_FORCE:

# Layout sessions and simulations of the checks run on few threads
check-%: THREADS = $(CHECK_THREADS)
checks checks-selftest: THREADS = $(CHECK_THREADS)

# Keep the Python byte code out of the source tree
check-% checks checks-selftest $(CHECK_DIR)/%: export PYTHONDONTWRITEBYTECODE = 1

# Files of a level
# The routed netlist, parasitics and DEF are those that the layout flow leaves in final/.
level_dir = $(if $(filter $(CHECK_TOP),$(1)),$(TOP_RESULT_DIR),$(BUILD)/$(1))
synth_netlist = $(call level_dir,$(1))/synth/synth.v
placed_db = $(call level_dir,$(1))/place.odb
routed_def = $(call level_dir,$(1))/final/$(1).def
routed_netlist = $(call level_dir,$(1))/final/$(1).v
routed_spef = $(call level_dir,$(1))/final/$(1).spef
first_found = $(firstword $(wildcard $(1)) $(lastword $(1)))

# Views and structure of each level
CHECK_LEFS_$(CHECK_TILE) := $(TECH_LEF) $(CELL_LEFS)
CHECK_LEFS_$(CHECK_TOP) := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/$(CHECK_TILE)/views/$(CHECK_TILE).lef
CHECK_MACRO_LIBS_$(CHECK_TOP) := $(SRAM_LIBS)
CHECK_CHAINS_$(CHECK_TILE) := 4
CHECK_CHAINS_$(CHECK_TOP) := 10
CHECK_BLOCK_$(CHECK_TOP) := $(CHECK_TILE)
CHECK_SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
LEVEL_BLOCK = $(CHECK_BLOCK_$(LEVEL))
level_sdc = $(or $(SDC_$(2)),constraints/$(1).$(2).sdc)

# Routed flat design: the level's netlist and parasitics, and its block's under each instance
routed_files = $(foreach level,$(1) $(CHECK_BLOCK_$(1)),$(call routed_netlist,$(level)) $(call routed_spef,$(level)))
routed_missing = $(filter-out $(wildcard $(call routed_files,$(1))),$(call routed_files,$(1)))
FLAT_ENV = CHECK_LEVEL=$(LEVEL) \
  CHECK_NETLISTS='$(foreach level,$(LEVEL) $(LEVEL_BLOCK),$(call routed_netlist,$(level)))' \
  CHECK_SPEF='$(call routed_spef,$(LEVEL))' \
  CHECK_BLOCK_SPEFS='$(foreach block,$(LEVEL_BLOCK),$(block) $(call routed_spef,$(block)))'

# Run-time copies of the kit's cell models, with the project's own models in place of some
CELL_MODELS = $(CHECK_DIR)/cells/cells.f
$(CELL_MODELS): $(CHECKS)/cell_models.py $(wildcard tb/models/ICG*.sv)
	@$(PYTHON) $(CHECKS)/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(@D) \
	  --override $(wildcard tb/models/ICG*.sv)

# Threshold-voltage shares
VT_DB = $(or $(DB),$(call first_found,$(call routed_def,$(LEVEL)) $(call level_dir,$(LEVEL))/place.def \
  $(call synth_netlist,$(LEVEL))))
check-vt:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) $(CHECKS)/vt_share.py --level $(LEVEL) --db $(VT_DB) --out $(CHECK_DIR)/vt-share.$(LEVEL_NAME).txt

# Leakage at the typical corner
# The closed figure reads the routed database ahead of threshold voltage recovery. An ECO top
# starts from the released database after recovery, so its closed figure is the released top's.
LEAKAGE_DB = $(or $(DB),$(call first_found,$(call routed_def,$(LEVEL)) $(call placed_db,$(LEVEL)) $(call synth_netlist,$(LEVEL))))
LEAKAGE_DIR = $(CHECK_DIR)/leakage
LEAKAGE_NAME = $(LEVEL)$(LEAKAGE_STATE)
comma := ,
LEAKAGE_RELEASED = $(if $(LEAKAGE_STATE),$(call eco_level,$(LEVEL)))
LEAKAGE_NOTE = $(if $(LEAKAGE_STATE),closed before threshold voltage recovery$(if $(LEAKAGE_RELEASED), on the released \
  top$(comma) which the ECO starts from after recovery)$(if $(LEVEL_BLOCK),$(comma) ))$(if \
  $(LEVEL_BLOCK),$(LEVEL_BLOCK) instances not included)
check-leakage:
	@mkdir -p $(LEAKAGE_DIR) && rm -f $(LEAKAGE_DIR)/$(LEAKAGE_NAME).json
	@echo "leakage: $(LEVEL) from $(LEAKAGE_DB)"
	@CHECK_LEVEL=$(LEVEL) CHECK_DB=$(LEAKAGE_DB) CHECK_LEFS='$(CHECK_LEFS_$(LEVEL))' \
	  CHECK_LIBS='$(TT_LIBS) $(CHECK_MACRO_LIBS_$(LEVEL))' CHECK_REPORT=$(LEAKAGE_DIR)/$(LEAKAGE_NAME).json \
	  $(RUN_STEP) --check leakage --log $(LEAKAGE_DIR)/$(LEAKAGE_NAME).log --out $(CHECK_DIR)/leakage.$(LEVEL_NAME)$(LEAKAGE_STATE).txt \
	  -- $(PNR_RUN) $(CHECKS)/leakage.tcl
	@$(PYTHON) $(CHECKS)/leakage.py --level $(LEVEL) --report $(LEAKAGE_DIR)/$(LEAKAGE_NAME).json --source $(LEAKAGE_DB) \
	  $(if $(LEAKAGE_NOTE),--note "$(LEAKAGE_NOTE)") --out $(CHECK_DIR)/leakage.$(LEVEL_NAME)$(LEAKAGE_STATE).txt
check-leakage-closed:
	@$(CHECK_MAKE) check-leakage LEVEL=$(LEVEL) DB=$(BUILD)/$(LEVEL)/route.odb LEAKAGE_STATE=.closed

# Standard-cell utilization within one point of the tile's target: 58%, and 70% in the
# compact derivative, whose Makefile setting names it
UTILIZATION_DB = $(or $(DB),$(call first_found,$(call routed_def,$(LEVEL)) $(call placed_db,$(LEVEL))))
TILE_UTILIZATION_PCT ?= 58
UTILIZATION_TARGET_$(CHECK_TILE) := --target $(TILE_UTILIZATION_PCT) --tolerance 1
UTILIZATION_DIR = $(CHECK_DIR)/utilization
check-utilization:
	@mkdir -p $(UTILIZATION_DIR) && rm -f $(UTILIZATION_DIR)/$(LEVEL).rpt
	@echo "utilization: $(LEVEL) from $(UTILIZATION_DB)"
	@CHECK_LEVEL=$(LEVEL) CHECK_DB=$(UTILIZATION_DB) CHECK_LEFS='$(CHECK_LEFS_$(LEVEL))' CHECK_LIBS='' \
	  CHECK_REPORT=$(UTILIZATION_DIR)/$(LEVEL).rpt \
	  $(RUN_STEP) --check utilization --log $(UTILIZATION_DIR)/$(LEVEL).log --out $(CHECK_DIR)/utilization.$(LEVEL_NAME).txt \
	  -- $(PNR_RUN) $(CHECKS)/utilization.tcl
	@$(PYTHON) $(CHECKS)/utilization.py --level $(LEVEL) --report $(UTILIZATION_DIR)/$(LEVEL).rpt \
	  $(UTILIZATION_TARGET_$(LEVEL)) --source $(UTILIZATION_DB) --out $(CHECK_DIR)/utilization.$(LEVEL_NAME).txt

# Four-state reset run of the synthesized netlists
# An ECO top runs on its final netlist, since no other netlist holds its layout.
four_state_netlist = $(if $(call eco_level,$(1)),$(call routed_netlist,$(1)),$(call synth_netlist,$(1)))
FOUR_STATE_NETLISTS = $(or $(NETLIST),$(foreach level,$(LEVEL) $(LEVEL_BLOCK),$(call four_state_netlist,$(level))))
FOUR_STATE_DIR = $(CHECK_DIR)/four_state
check-four-state: $(CELL_MODELS)
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: $(LEVEL) from $(FOUR_STATE_NETLISTS)"
	@$(RUN_STEP) --check four-state --log $(FOUR_STATE_DIR)/$(LEVEL).log --out $(CHECK_DIR)/four-state.$(LEVEL_NAME).txt \
	  -- $(CHECK_SIM) four_state_$(LEVEL)_tb $$(cat $(CELL_MODELS)) $(CHECK_SRAM_MODELS) $(FOUR_STATE_NETLISTS) \
	  $(CHECKS)/four_state_$(LEVEL)_tb.sv
	@$(PYTHON) $(CHECKS)/sim_result.py --check four-state --level $(LEVEL) --log $(FOUR_STATE_DIR)/$(LEVEL).log \
	  --out $(CHECK_DIR)/four-state.$(LEVEL_NAME).txt

# Scan shift through every chain of the stitched netlists
# Each level's stitched netlist is written from its routed DEF, or its placed database until then.
# An ECO top shifts through its final netlist. A top changed in metal only must keep the
# chains of the start that SCAN_START_DIR names, with the same lengths and polarities.
scan_db = $(call first_found,$(call routed_def,$(1)) $(call placed_db,$(1)))
SCAN_DIR = $(CHECK_DIR)/scan_shift
scan_netlist = $(if $(call eco_level,$(1)),$(call routed_netlist,$(1)),$(SCAN_DIR)/$(1).v)
SCAN_NETLISTS = $(or $(NETLIST),$(foreach level,$(LEVEL) $(LEVEL_BLOCK),$(call scan_netlist,$(level))))
SCAN_WRITTEN = $(foreach level,$(LEVEL) $(LEVEL_BLOCK),$(if $(call eco_level,$(level)),,$(level)))
scan_source = $(if $(filter $(1),$(LEVEL)),$(or $(DB),$(call scan_db,$(1))),$(call scan_db,$(1)))
SCAN_START_DIR ?=
scan_start = $(if $(NETLIST),,$(and $(SCAN_START_DIR),$(call eco_level,$(1))))
SCAN_START_NETLISTS = $(SCAN_START_DIR)/final/$(LEVEL).v $(foreach level,$(LEVEL_BLOCK),$(call scan_netlist,$(level)))
check-scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@$(if $(NETLIST),true,$(foreach level,$(SCAN_WRITTEN),\
	  echo "scan-shift: stitched netlist of $(level) from $(call scan_source,$(level))" && \
	  CHECK_LEVEL=$(level) CHECK_DB=$(call scan_source,$(level)) CHECK_LEFS='$(CHECK_LEFS_$(level))' CHECK_LIBS='' \
	  CHECK_NETLIST=$(SCAN_DIR)/$(level).v $(RUN_STEP) --check scan-shift --log $(SCAN_DIR)/$(level).netlist.log \
	  --out $(CHECK_DIR)/scan-shift.$(LEVEL_NAME).txt -- $(PNR_RUN) $(CHECKS)/write_netlist.tcl &&) true)
	@$(foreach level,$(if $(NETLIST),,$(filter-out $(SCAN_WRITTEN),$(LEVEL) $(LEVEL_BLOCK))),\
	  echo "scan-shift: final netlist of $(level) from $(call routed_netlist,$(level))";)
	@$(PYTHON) $(CHECKS)/scan_chains.py --level $(LEVEL) --chains $(CHECK_CHAINS_$(LEVEL)) --netlist $(SCAN_NETLISTS) \
	  --plusargs $(SCAN_DIR)/$(LEVEL).plusargs --out $(CHECK_DIR)/scan-shift.$(LEVEL_NAME).txt
	@$(if $(call scan_start,$(LEVEL)),echo "scan-shift: chains of the start $(firstword $(SCAN_START_NETLISTS))" && \
	  $(PYTHON) $(CHECKS)/scan_chains.py --level $(LEVEL) --chains $(CHECK_CHAINS_$(LEVEL)) --netlist $(SCAN_START_NETLISTS) \
	  --plusargs $(SCAN_DIR)/$(LEVEL).start.plusargs --out $(CHECK_DIR)/scan-shift.$(LEVEL_NAME).txt && \
	  if ! cmp -s $(SCAN_DIR)/$(LEVEL).start.plusargs $(SCAN_DIR)/$(LEVEL).plusargs; then \
	    changed=$$(diff $(SCAN_DIR)/$(LEVEL).start.plusargs $(SCAN_DIR)/$(LEVEL).plusargs | grep '^[<>]' | paste -sd' '); \
	    $(CHECK_FAIL) --check scan-shift --fail "the chains differ from the start's: $$changed" \
	      --out $(CHECK_DIR)/scan-shift.$(LEVEL_NAME).txt; \
	  fi,true)
	@$(RUN_STEP) --check scan-shift --log $(SCAN_DIR)/$(LEVEL).log --out $(CHECK_DIR)/scan-shift.$(LEVEL_NAME).txt \
	  -- $(CHECK_SIM) scan_shift_$(LEVEL)_tb $$(cat $(CELL_MODELS)) $(CHECK_SRAM_MODELS) $(SCAN_NETLISTS) \
	  $(CHECKS)/scan_shift_checker.sv $(CHECKS)/scan_shift_$(LEVEL)_tb.sv $$(cat $(SCAN_DIR)/$(LEVEL).plusargs)
	@$(PYTHON) $(CHECKS)/sim_result.py --check scan-shift --level $(LEVEL) --log $(SCAN_DIR)/$(LEVEL).log \
	  --out $(CHECK_DIR)/scan-shift.$(LEVEL_NAME).txt

# Clock insertion delay and skew at each corner
# With routed files the level is read flat with its parasitics. Until then the tile's placed
# database is read alone, with estimated wires and no clock tree, and DB= picks another.
CLOCK_DIR = $(CHECK_DIR)/clock_insertion
CLOCK_DB = $(or $(DB),$(if $(and $(call routed_missing,$(LEVEL)),$(filter $(LEVEL),$(CHECK_TILE))),$(call placed_db,$(LEVEL))))
CLOCK_SOURCE = $(or $(CLOCK_DB),$(call routed_files,$(LEVEL)))
check-clock-insertion:
	@mkdir -p $(CLOCK_DIR) && rm -f $(CLOCK_DIR)/$(LEVEL).*.rpt
	@$(if $(or $(CLOCK_DB),$(if $(call routed_missing,$(LEVEL)),,routed)),true,$(CHECK_FAIL) --check clock-insertion \
	  --fail "no routed database: $(call routed_missing,$(LEVEL))" --out $(CHECK_DIR)/clock-insertion.$(LEVEL_NAME).txt)
	@echo "clock-insertion: $(LEVEL) from $(CLOCK_SOURCE)"
	@$(foreach corner,$(CHECK_CORNERS),\
	  CHECK_DB=$(CLOCK_DB) $(FLAT_ENV) CHECK_LEFS='$(CHECK_LEFS_$(LEVEL))' \
	  CHECK_LIBS='$($(corner)_LIBS) $(CHECK_MACRO_LIBS_$(LEVEL))' CHECK_SDC=$(call level_sdc,$(LEVEL),func) \
	  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_CLOCK=clk CHECK_CORNER=$(corner) \
	  CHECK_REPORT=$(CLOCK_DIR)/$(LEVEL).$(corner).rpt \
	  $(RUN_STEP) --check clock-insertion --log $(CLOCK_DIR)/$(LEVEL).$(corner).log \
	  --out $(CHECK_DIR)/clock-insertion.$(LEVEL_NAME).txt -- $(PNR_RUN) $(CHECKS)/clock_insertion.tcl &&) true
	@$(PYTHON) $(CHECKS)/clock_insertion.py --level $(LEVEL) \
	  --reports $(foreach corner,$(CHECK_CORNERS),$(CLOCK_DIR)/$(LEVEL).$(corner).rpt) \
	  --source "$(CLOCK_SOURCE)" --out $(CHECK_DIR)/clock-insertion.$(LEVEL_NAME).txt

# Setup and hold of the flat top in both modes at the slow and fast corners
FLAT_DIR = $(CHECK_DIR)/flat_timing
check-flat-timing: LEVEL = $(CHECK_TOP)
check-flat-timing:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/*.rpt
	@$(if $(call routed_missing,$(LEVEL)),$(CHECK_FAIL) --check flat-timing \
	  --fail "no routed database: $(call routed_missing,$(LEVEL))" --out $(CHECK_DIR)/flat-timing.$(LEVEL_NAME).txt,true)
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(FLAT_ENV) CHECK_LIBS='$($(corner)_LIBS) $(CHECK_MACRO_LIBS_$(LEVEL))' CHECK_SDC=$(call level_sdc,$(LEVEL),$(mode)) \
	  CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_REPORT=$(FLAT_DIR)/$(mode).$(corner).rpt \
	  CHECK_PATHS=$(FLAT_DIR)/$(mode).$(corner).paths \
	  $(RUN_STEP) --check flat-timing --log $(FLAT_DIR)/$(mode).$(corner).log --out $(CHECK_DIR)/flat-timing.$(LEVEL_NAME).txt \
	  -- $(PNR_RUN) $(CHECKS)/flat_timing.tcl &&)) true
	@$(PYTHON) $(CHECKS)/flat_timing.py --level $(LEVEL) \
	  --reports $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT_DIR)/$(mode).$(corner).rpt)) \
	  --out $(CHECK_DIR)/flat-timing.$(LEVEL_NAME).txt

# Idle power against the sustained run, from the top testbench's workload on the netlists
# The workload starts from a random state, because four states leave X where silicon has a value.
# Routed netlists are read with their parasitics once they exist. Until then the synthesized
# ones are read without wires, and their clock pins take IDLE_CLOCK_SLEW_PS in place of the
# slew of an unbuffered clock net. Only the middle IDLE_BUSY_SLICE_NS of the busy window is
# dumped, to keep the dump near half a gigabyte (0 dumps all of it).
IDLE_DIR = $(CHECK_DIR)/idle_ratio
IDLE_BUSY_SLICE_NS ?= 4444
IDLE_ROUTED = $(if $(call routed_missing,$(CHECK_TOP)),,yes)
IDLE_NETLISTS = $(foreach level,$(CHECK_TOP) $(CHECK_TILE),$(if $(IDLE_ROUTED),$(call routed_netlist,$(level)),$(call synth_netlist,$(level))))
IDLE_CLOCK_SLEW_PS ?= 60
IDLE_CLOCK_SLEW = $(if $(IDLE_ROUTED),,$(IDLE_CLOCK_SLEW_PS))
IDLE_UNROUTED = synthesized netlists without wires or clock tree and $(IDLE_CLOCK_SLEW_PS) ps at every clock pin
IDLE_ACTIVITY = $(if $(IDLE_ROUTED),routed netlists with parasitics,$(IDLE_UNROUTED))
IDLE_VCD ?= $(IDLE_DIR)/workload.vcd
IDLE_WINDOWS ?= $(IDLE_DIR)/windows
IDLE_WORKLOAD = +test=workload +period_ns=$(CHECK_PERIOD_NS)
check-idle-ratio: LEVEL = $(CHECK_TOP)
check-idle-ratio: $(filter $(IDLE_DIR)/workload.vcd,$(IDLE_VCD))
	@mkdir -p $(IDLE_DIR) && rm -f $(IDLE_DIR)/power.*.json
	@$(if $(wildcard $(IDLE_VCD)),true,$(CHECK_FAIL) --check idle-ratio --fail "no dump $(IDLE_VCD)" \
	  --out $(CHECK_DIR)/idle-ratio.$(LEVEL_NAME).txt)
	@while read window from to; do \
	  CHECK_LEVEL=$(LEVEL) CHECK_NETLISTS='$(IDLE_NETLISTS)' \
	  CHECK_SPEF='$(if $(IDLE_ROUTED),$(call routed_spef,$(CHECK_TOP)))' \
	  CHECK_BLOCK_SPEFS='$(if $(IDLE_ROUTED),$(CHECK_TILE) $(call routed_spef,$(CHECK_TILE)))' \
	  CHECK_LIBS='$(TT_LIBS) $(SRAM_LIBS)' CHECK_CLOCK_SLEW=$(IDLE_CLOCK_SLEW) \
	  CHECK_WINDOW=$$window CHECK_FROM=$$from CHECK_TO=$$to \
	  CHECK_SCOPES=power_dump/bench/dut CHECK_VCD=$(IDLE_VCD) CHECK_REPORT=$(IDLE_DIR)/power \
	  $(RUN_STEP) --check idle-ratio --log $(IDLE_DIR)/power.$$window.log --out $(CHECK_DIR)/idle-ratio.$(LEVEL_NAME).txt \
	  -- $(PNR_RUN) $(CHECKS)/idle_power.tcl || exit 1; \
	done < $(IDLE_WINDOWS)
	@$(PYTHON) $(CHECKS)/idle_ratio.py --level $(LEVEL) --reports $(IDLE_DIR)/power \
	  --activity "$(IDLE_ACTIVITY), busy window $(if $(filter 0,$(IDLE_BUSY_SLICE_NS)),whole,middle $(IDLE_BUSY_SLICE_NS) ns)" \
	  --out $(CHECK_DIR)/idle-ratio.$(LEVEL_NAME).txt

# Record the netlists and testbench that the dump came from
$(IDLE_DIR)/sources.hash: CHECK_FORCE
	@mkdir -p $(@D)
	@sha256sum $(IDLE_NETLISTS) $(TOP_BENCH_FILE) $(CHECKS)/power_probe.py > $@.new 2>&1 || true
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Run the workload once for its windows, then again with the dump
$(IDLE_DIR)/workload.vcd: LEVEL = $(CHECK_TOP)
$(IDLE_DIR)/workload.vcd: $(IDLE_DIR)/sources.hash $(CELL_MODELS)
	@rm -f $@ $(IDLE_DIR)/windows
	@$(if $(filter-out $(wildcard $(IDLE_NETLISTS)),$(IDLE_NETLISTS)),$(CHECK_FAIL) --check idle-ratio \
	  --fail "no netlist $(filter-out $(wildcard $(IDLE_NETLISTS)),$(IDLE_NETLISTS))" \
	  --out $(CHECK_DIR)/idle-ratio.$(LEVEL_NAME).txt,true)
	@echo "idle-ratio: workload on $(IDLE_NETLISTS)"
	@$(RUN_STEP) --check idle-ratio --log $(IDLE_DIR)/workload.log --out $(CHECK_DIR)/idle-ratio.$(LEVEL_NAME).txt \
	  -- $(CHECK_SIM_RANDOM_START) coulee_vtx_tb $$(cat $(CELL_MODELS)) $(CHECK_SRAM_MODELS) $(CHECK_PACKAGE) $(IDLE_NETLISTS) \
	  $(TOP_BENCH_FILE) $(IDLE_WORKLOAD)
	@$(PYTHON) $(CHECKS)/bench_windows.py --level $(LEVEL) --log $(IDLE_DIR)/workload.log \
	  --busy-slice-ns $(IDLE_BUSY_SLICE_NS) --plusargs $(IDLE_DIR)/windows.plusargs --windows $(IDLE_DIR)/windows.part
	@$(PYTHON) $(CHECKS)/power_probe.py --bench coulee_vtx_tb --netlist $(firstword $(IDLE_NETLISTS)) --level $(LEVEL) \
	  --block $(CHECK_TILE) --out $(IDLE_DIR)/power_dump.sv
	@$(RUN_STEP) --check idle-ratio --log $(IDLE_DIR)/dump.log --timeout 1800 --out $(CHECK_DIR)/idle-ratio.$(LEVEL_NAME).txt \
	  -- $(CHECK_SIM_RANDOM_START) power_dump $$(cat $(CELL_MODELS)) $(CHECK_SRAM_MODELS) $(CHECK_PACKAGE) $(IDLE_NETLISTS) \
	  $(TOP_BENCH_FILE) $(IDLE_DIR)/power_dump.sv $(IDLE_WORKLOAD) $$(cat $(IDLE_DIR)/windows.plusargs) +dump_file=$@.part
	@$(PYTHON) $(CHECKS)/bench_windows.py --level $(LEVEL) --log $(IDLE_DIR)/dump.log --same-as $(IDLE_DIR)/workload.log
	@mv $(IDLE_DIR)/windows.part $(IDLE_DIR)/windows
	@mv $@.part $@

# Clock-path slew at every pin of the clock network, in each mode at each corner
# Routed files are read flat with their parasitics, one corner per session. A block instance's
# clock pin is measured at its loads inside the block, and the block's own tree at its own level.
# Where a mode's constraints set no clock-path limit on a clock, as in the 900 MHz ones,
# CLOCK_SLEW_LIMIT_PS applies to it. DB= reads a database with estimated wires instead.
CLOCK_SLEW_LIMIT_PS ?= 80
SLEW_DIR = $(CHECK_DIR)/clock_slew
SLEW_CORNERS := SS TT FF
SLEW_SOURCE = $(or $(DB),$(call routed_files,$(LEVEL)))
SLEW_REPORTS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(SLEW_CORNERS),\
  $(SLEW_DIR)/$(LEVEL).$(mode).$(corner).rpt))
check-clock-slew:
	@mkdir -p $(SLEW_DIR) && rm -f $(SLEW_DIR)/$(LEVEL).* $(CHECK_DIR)/clock-slew.$(LEVEL_NAME).txt
	@$(if $(or $(DB),$(if $(call routed_missing,$(LEVEL)),,routed)),true,$(CHECK_FAIL) --check clock-slew \
	  --fail "no routed database: $(call routed_missing,$(LEVEL))" --out $(CHECK_DIR)/clock-slew.$(LEVEL_NAME).txt)
	@echo "clock-slew: $(LEVEL) from $(SLEW_SOURCE)"
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(SLEW_CORNERS),\
	  CHECK_DB=$(DB) $(FLAT_ENV) CHECK_LEFS='$(CHECK_LEFS_$(LEVEL))' \
	  CHECK_LIBS='$($(corner)_LIBS) $(CHECK_MACRO_LIBS_$(LEVEL))' CHECK_SDC=$(call level_sdc,$(LEVEL),$(mode)) \
	  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
	  CHECK_REPORT=$(SLEW_DIR)/$(LEVEL).$(mode).$(corner).rpt \
	  $(RUN_STEP) --check clock-slew --log $(SLEW_DIR)/$(LEVEL).$(mode).$(corner).log \
	  --out $(CHECK_DIR)/clock-slew.$(LEVEL_NAME).txt -- $(PNR_RUN) $(CHECKS)/clock_slew.tcl &&)) true
	@$(PYTHON) $(CHECKS)/clock_slew.py --level $(LEVEL) --modes $(CHECK_MODES) --corners $(SLEW_CORNERS) \
	  --reports $(SLEW_REPORTS) --plan-limit $(CLOCK_SLEW_LIMIT_PS) --source "$(SLEW_SOURCE)" \
	  --over $(SLEW_DIR)/$(LEVEL).over --out $(CHECK_DIR)/clock-slew.$(LEVEL_NAME).txt

# Spare cells of a routed level against the spare stage's manifest, and the farthest placement
# site from a group. SPARE_CHECK_LEVELS names the levels that the build gives spare cells, and
# must be set before this file is read, as the check list is fixed here.
# A top changed by a metal-only ECO (TOP_RESULT_DIR) is held to the released top's manifest.
# Its spares listed in the ECO stage's reports/spares_used.rpt need not stay tied, and every
# other spare must.
SPARE_CHECK_LEVELS ?=
SPARE_REACH_UM_$(CHECK_TILE) := 16
SPARE_REACH_UM_$(CHECK_TOP) := 45
SPARE_DB = $(or $(DB),$(call routed_def,$(LEVEL)))
SPARE_MANIFEST = $(BUILD)/$(LEVEL)/reports/spares.rpt
SPARE_USED = $(if $(call eco_level,$(LEVEL)),$(call level_dir,$(LEVEL))/reports/spares_used.rpt)
SPARE_DIR = $(CHECK_DIR)/spares
check-spares:
	@mkdir -p $(SPARE_DIR) && rm -f $(SPARE_DIR)/$(LEVEL).rpt $(CHECK_DIR)/spares.$(LEVEL_NAME).txt
	@$(if $(SPARE_REACH_UM_$(LEVEL)),true,$(CHECK_FAIL) --check spares --fail "no SPARE_REACH_UM_$(LEVEL)" \
	  --out $(CHECK_DIR)/spares.$(LEVEL_NAME).txt)
	@echo "spares: $(LEVEL) from $(SPARE_DB) and $(SPARE_MANIFEST)$(if $(SPARE_USED), with the used spares of $(SPARE_USED))"
	@CHECK_LEVEL=$(LEVEL) CHECK_DB=$(SPARE_DB) CHECK_LEFS='$(CHECK_LEFS_$(LEVEL))' CHECK_LIBS='' \
	  CHECK_REPORT=$(SPARE_DIR)/$(LEVEL).rpt \
	  $(RUN_STEP) --check spares --log $(SPARE_DIR)/$(LEVEL).log --out $(CHECK_DIR)/spares.$(LEVEL_NAME).txt \
	  -- $(PNR_RUN) $(CHECKS)/spares.tcl
	@$(PYTHON) $(CHECKS)/spares.py --level $(LEVEL) --report $(SPARE_DIR)/$(LEVEL).rpt --manifest $(SPARE_MANIFEST) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) --reach-um $(SPARE_REACH_UM_$(LEVEL)) --source $(SPARE_DB) \
	  --out $(CHECK_DIR)/spares.$(LEVEL_NAME).txt

# The spare check on a top with a used spare moved by one site, which it must fail for that
# move alone
# The case is checked first as it is, where it must pass, then with the first used spare one
# site (54 DEF units) to the east. A top changed by ECO is taken with its own used list. The
# released top is first edited by tests/cases/spares/used.sed to use the spares listed in
# SPARE_BAD_LIST.
SPARE_BAD_DIR = $(CHECK_DIR)/spares_bad
SPARE_BAD_BASE = $(call routed_def,$(CHECK_TOP))
SPARE_BAD_EDIT = $(if $(call eco_level,$(CHECK_TOP)),,tests/cases/spares/used.sed)
SPARE_BAD_LIST := tests/cases/spares/used.rpt
SPARE_BAD_USED = $(if $(call eco_level,$(CHECK_TOP)),$(call level_dir,$(CHECK_TOP))/reports/spares_used.rpt,$(SPARE_BAD_LIST))
SPARE_BAD_UNMOVED = $(if $(SPARE_BAD_EDIT),$(SPARE_BAD_DIR)/used.def,$(SPARE_BAD_BASE))
SPARE_SITE_DBU := 54
check-spares-bad: LEVEL = $(CHECK_TOP)
check-spares-bad:
	@mkdir -p $(SPARE_BAD_DIR) && rm -f $(SPARE_BAD_DIR)/*.def $(SPARE_BAD_DIR)/*.log
	@test -f $(SPARE_BAD_BASE) || { echo "check-spares-bad: no $(SPARE_BAD_BASE)"; exit 1; }
	@test -f $(SPARE_BAD_USED) || { echo "check-spares-bad: no $(SPARE_BAD_USED)"; exit 1; }
	@$(if $(SPARE_BAD_EDIT),echo "check-spares-bad: $(SPARE_BAD_BASE) edited by $(SPARE_BAD_EDIT)" && \
	  sed -f $(SPARE_BAD_EDIT) $(SPARE_BAD_BASE) > $(SPARE_BAD_UNMOVED),true)

# Check the case before the move
	@echo "check-spares-bad: $(SPARE_BAD_UNMOVED) with the used spares of $(SPARE_BAD_USED)"
	@$(CHECK_MAKE) check-spares LEVEL=$(LEVEL) CHECK_DIR=$(SPARE_BAD_DIR)/unmoved DB=$(SPARE_BAD_UNMOVED) \
	  SPARE_USED=$(SPARE_BAD_USED) > $(SPARE_BAD_DIR)/unmoved.log 2>&1 \
	  || { echo "check-spares-bad: the case failed before the move, see $(SPARE_BAD_DIR)/unmoved.log"; exit 1; }
	@grep '^spares: used ' $(SPARE_BAD_DIR)/unmoved.log | grep -v ' 0, free ' | sed 's/^/check-spares-bad:   /'

# Move the first used spare by one site
	@name=$$(awk 'NR == 2 { print $$1 }' $(SPARE_BAD_USED)); \
	test -n "$$name" || { echo "check-spares-bad: no used spare in $(SPARE_BAD_USED)"; exit 1; }; \
	echo "check-spares-bad: $$name moved by $(SPARE_SITE_DBU) DEF units"; \
	awk -v name=$$name -v step=$(SPARE_SITE_DBU) '$$1 == "-" && $$2 == name && match($$0, /FIXED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 8, RLENGTH - 9); $$0 = substr($$0, 1, RSTART + 7) (x + step) substr($$0, RSTART + RLENGTH - 1); \
	  moved++ } { print } END { exit moved != 1 }' $(SPARE_BAD_UNMOVED) > $(SPARE_BAD_DIR)/moved.def \
	  || { echo "check-spares-bad: $$name is not once FIXED in $(SPARE_BAD_UNMOVED)"; exit 1; }

# Check the moved case, which must fail on that spare's place alone
	@name=$$(awk 'NR == 2 { print $$1 }' $(SPARE_BAD_USED)); \
	if $(CHECK_MAKE) check-spares LEVEL=$(LEVEL) CHECK_DIR=$(SPARE_BAD_DIR)/moved DB=$(SPARE_BAD_DIR)/moved.def \
	  SPARE_USED=$(SPARE_BAD_USED) > $(SPARE_BAD_DIR)/moved.log 2>&1; then \
	  echo "check-spares-bad: passed a moved used spare, see $(SPARE_BAD_DIR)/moved.log"; exit 1; fi; \
	grep -q "^spares: FAIL $(LEVEL) 1 problem, first: used spare $$name: at (" $(SPARE_BAD_DIR)/moved.log \
	  || { echo "check-spares-bad: failed, but not on the place of $$name alone, see $(SPARE_BAD_DIR)/moved.log"; exit 1; }
	@grep '^spares: FAIL' $(SPARE_BAD_DIR)/moved.log | sed 's/^/check-spares-bad:   /'
	@rm -f $(SPARE_BAD_DIR)/*.def
	@echo "check-spares-bad: failed on the moved used spare alone, as it must"

.PHONY: check-spares-bad

# Every check at every level, going on past a failure
CHECK_RUNS := $(foreach level,$(CHECK_LEVELS),check-vt/$(level) check-leakage/$(level) check-leakage-closed/$(level) \
  check-utilization/$(level) check-four-state/$(level) check-scan-shift/$(level) check-clock-insertion/$(level) \
  check-clock-slew/$(level)) check-flat-timing/$(CHECK_TOP) check-idle-ratio/$(CHECK_TOP) \
  $(foreach level,$(SPARE_CHECK_LEVELS),check-spares/$(level))
checks:
	@failed=""; \
	for run in $(CHECK_RUNS); do \
	  $(CHECK_MAKE) $${run%/*} LEVEL=$${run#*/} || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: every check passed"

# Each check on a deliberately bad input, which it must fail with its FAIL line
SELFTEST_DIR = $(CHECK_DIR)/selftest
SELFTEST_INPUTS = $(SELFTEST_DIR)/inputs
SELFTEST = $(CHECK_MAKE) CHECK_DIR=$(SELFTEST_DIR)
SPARE_SELFTEST_LEVEL = $(firstword $(SPARE_CHECK_LEVELS))
SPARE_SELFTEST_MANIFEST = $(call level_dir,$(SPARE_SELFTEST_LEVEL))/reports/spares.rpt
checks-selftest: LEVEL = $(CHECK_TILE)
checks-selftest:
	@mkdir -p $(SELFTEST_INPUTS)
	@CHECK_LEVEL=$(CHECK_TILE) CHECK_DB=$(call placed_db,$(CHECK_TILE)) CHECK_LEFS='$(CHECK_LEFS_$(CHECK_TILE))' CHECK_LIBS='' \
	  CHECK_NETLIST=$(SELFTEST_INPUTS)/stitched.v \
	  $(RUN_STEP) --check checks-selftest --log $(SELFTEST_INPUTS)/stitched.log -- $(PNR_RUN) $(CHECKS)/write_netlist.tcl
	@$(PYTHON) $(CHECKS)/bad_inputs.py --netlist $(call synth_netlist,$(CHECK_TILE)) --scan-netlist $(SELFTEST_INPUTS)/stitched.v \
	  --tile-sdc constraints/$(CHECK_TILE).func.sdc --top-sdc constraints/$(CHECK_TOP).func.sdc --windows $(IDLE_DIR)/windows \
	  $(if $(SPARE_SELFTEST_LEVEL),--spare-manifest $(SPARE_SELFTEST_MANIFEST)) --out $(SELFTEST_INPUTS)
	@failed=""; \
	expect_fail() { \
	  name=$$1; shift; echo "checks-selftest: $$name on a bad input"; \
	  if "$$@" > $(SELFTEST_DIR)/$$name.log 2>&1; then \
	    echo "checks-selftest: $$name passed a bad input, see $(SELFTEST_DIR)/$$name.log"; failed="$$failed $$name"; \
	  elif ! grep -q "^$$name: FAIL" $(SELFTEST_DIR)/$$name.log; then \
	    echo "checks-selftest: $$name failed without its FAIL line"; failed="$$failed $$name"; \
	  else grep "^$$name: FAIL" $(SELFTEST_DIR)/$$name.log | tail -1 | sed 's/^/checks-selftest:   /'; fi; \
	}; \
	expect_fail vt-share $(SELFTEST) check-vt LEVEL=$(CHECK_TILE) DB=$(SELFTEST_INPUTS)/slvt.v; \
	expect_fail leakage $(SELFTEST) check-leakage LEVEL=$(CHECK_TILE) DB=$(SELFTEST_INPUTS)/empty.v; \
	expect_fail utilization $(SELFTEST) check-utilization LEVEL=$(CHECK_TILE) DB=$(BUILD)/$(CHECK_TILE)/floorplan.odb; \
	expect_fail four-state $(SELFTEST) check-four-state LEVEL=$(CHECK_TILE) NETLIST=$(SELFTEST_INPUTS)/no_reset.v; \
	expect_fail scan-shift $(SELFTEST) check-scan-shift LEVEL=$(CHECK_TILE) NETLIST=$(SELFTEST_INPUTS)/scan_enable_cut.v; \
	expect_fail clock-insertion $(SELFTEST) check-clock-insertion LEVEL=$(CHECK_TILE) DB=$(call placed_db,$(CHECK_TILE)); \
	expect_fail flat-timing $(SELFTEST) check-flat-timing SDC_func=$(SELFTEST_INPUTS)/fast_clock.sdc; \
	expect_fail idle-ratio $(SELFTEST) check-idle-ratio IDLE_VCD=$(IDLE_VCD) IDLE_WINDOWS=$(SELFTEST_INPUTS)/windows_swapped; \
	expect_fail clock-slew $(SELFTEST) check-clock-slew LEVEL=$(CHECK_TILE) SDC_func=$(SELFTEST_INPUTS)/slew_limit.sdc; \
	expect_fail clock-slew $(SELFTEST) check-clock-slew LEVEL=$(CHECK_TILE) DB=$(call placed_db,$(CHECK_TILE)); \
	$(if $(SPARE_SELFTEST_LEVEL),expect_fail spares $(SELFTEST) check-spares LEVEL=$(SPARE_SELFTEST_LEVEL) \
	  SPARE_MANIFEST=$(SELFTEST_INPUTS)/spares_moved.rpt;) \
	if [ -n "$$failed" ]; then echo "checks-selftest: failed:$$failed"; exit 1; fi; \
	echo "checks-selftest: every check failed its bad input"
