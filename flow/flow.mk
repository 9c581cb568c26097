# Layout flow by level and stage

TILE := vtx_tile
TOP := coulee_vtx
TILE_DIR := $(BUILD)/$(TILE)
TOP_DIR := $(BUILD)/$(TOP)

# Sources
# The 1.1 GHz grade and the compact derivative read patched copies (FLOW_RTL_DIR, and
# FLOW_TOP_RTL_DIR for the top's own files), which add no file to rtl/.
FLOW_RTL_DIR ?= rtl
FLOW_TOP_RTL_DIR ?= $(FLOW_RTL_DIR)
FLOW_TOP_RTL_READY ?= $(FLOW_RTL_READY)
flow_rtl = $(patsubst rtl/%,$(FLOW_RTL_DIR)/%,$(sort $(wildcard $(1))))
FLOW_PACKAGE_RTL := $(call flow_rtl,rtl/vtx_pkg.sv)
FLOW_LIB_RTL = $(call flow_rtl,rtl/lib/*.sv)
FLOW_TILE_RTL = $(FLOW_PACKAGE_RTL) $(call flow_rtl,rtl/tile/*.sv)
FLOW_TOP_RTL = $(FLOW_TILE_RTL) $(FLOW_LIB_RTL) $(patsubst rtl/%,$(FLOW_TOP_RTL_DIR)/%,$(sort $(wildcard rtl/top/*.sv)))

.PHONY: FORCE tile-synth tile-floorplan tile-pdn tile-scan tile-spares tile-place tile-timing tile-equiv tile-check \
  tile-cts tile-route tile-recover tile-final tile-gds tile-views tile-image tile-image-route tile-early tile-signoff top-synth ci-flow
FORCE:

# Content stamps
# A stage runs again when the hash of its inputs changes, whatever their dates say.
define stamp
	@mkdir -p $(@D)
	@( sha256sum $(1) && echo '$(2)' ) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $(@F) changed"; fi
endef

# Run one layout stage
# $(1) level, $(2) script, $(3) log name, $(4) extra environment
define layout
	@mkdir -p $($(1)_DIR)/logs
	@echo "flow: $(3) of $($(1))"
	@set -o pipefail; FLOW_DIR=flow SETTINGS=$(call level_settings,$($(1))) DESIGN=$($(1)) \
	  STAGE_DIR=$($(1)_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	  MACRO_LEFS='$($(1)_MACRO_LEFS)' SLOW_LIBS='$(SS_LIBS)' MACRO_LIBS='$($(1)_MACRO_LIBS)' \
	  NETLIST=$($(1)_DIR)/synth/synth.v SDC_FUNC=constraints/$($(1)).func.sdc LAYOUT_HOOKS=$(PNR_HOOKS) $(4) \
	  $(PNR_RUN) $(2) 2>&1 | tee $($(1)_DIR)/logs/$(3).log
endef

# Settings of a level, and of its grade
# A grade's file sources the level's own and changes some settings.
level_settings = flow/settings/$(1)$(GRADE_SUFFIX).tcl
level_settings_files = $(sort flow/settings/$(1).tcl $(call level_settings,$(1)))
level_config = signoff/$(1)$(GRADE_SUFFIX).toml

TILE_MACRO_LEFS :=
TILE_MACRO_LIBS :=
TILE_SDC := constraints/$(TILE).func.sdc constraints/$(TILE).shift.sdc
FLOW_COMMON := flow/flow.mk flow/load.tcl tools/tools.mk

# Tile synthesis
# The microcode table stays a module of its own. Flattened, synthesis simplifies the
# sequencer for program counters that are never reached, which equivalence cannot prove.
TILE_KEEP_MODULES := vtx_ucode_rom
$(TILE_DIR)/synth.hash: FORCE $(FLOW_RTL_READY)
	$(call stamp,$(FLOW_TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) tools/tools.mk,$(SYNTH_DONT_USE) $(TILE_KEEP_MODULES))
$(TILE_DIR)/synth/synth.v: $(TILE_DIR)/synth.hash
	@mkdir -p $(@D) $(TILE_DIR)/logs
	@echo "flow: synthesis of $(TILE)"
	@set -o pipefail; DESIGN=$(TILE) SYNTH_OUT=$(@D) SYNTH_LIBS='$(SS_LIBS)' RTL_FILES='$(FLOW_TILE_RTL)' \
	  SYNTH_KEEP_MODULES='$(TILE_KEEP_MODULES)' SYNTH_SDC=constraints/$(TILE).func.sdc SYNTH_SDC_DIR=/opt/signoff $(SYNTH_RUN) 2>&1 | tee $(TILE_DIR)/logs/synth.log
tile-synth: $(TILE_DIR)/synth/synth.v

# Tile floorplan, power grid, scan swap and placement
$(TILE_DIR)/floorplan.hash: FORCE $(TILE_DIR)/synth.hash
	$(call stamp,$(TILE_DIR)/synth.hash flow/vtx_tile/floorplan.tcl $(call level_settings_files,$(TILE)) $(FLOW_COMMON),)
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.hash $(TILE_DIR)/synth/synth.v
	$(call layout,TILE,flow/vtx_tile/floorplan.tcl,floorplan)
tile-floorplan: $(TILE_DIR)/floorplan.odb

$(TILE_DIR)/pdn.hash: FORCE $(TILE_DIR)/floorplan.hash
	$(call stamp,$(TILE_DIR)/floorplan.hash flow/pdn.tcl flow/$(TILE)/pdn_grid.tcl,)
$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.hash $(TILE_DIR)/floorplan.odb
	$(call layout,TILE,flow/pdn.tcl,pdn)
tile-pdn: $(TILE_DIR)/pdn.odb

$(TILE_DIR)/scan.hash: FORCE $(TILE_DIR)/pdn.hash
	$(call stamp,$(TILE_DIR)/pdn.hash flow/scan.tcl,)
$(TILE_DIR)/scan.odb: $(TILE_DIR)/scan.hash $(TILE_DIR)/pdn.odb
	$(call layout,TILE,flow/scan.tcl,scan)
tile-scan: $(TILE_DIR)/scan.odb

# Spare cells, in a build that carries them, between the scan swap and placement
SPARE_LEVELS ?=
place_input = $(if $(filter $(1),$(SPARE_LEVELS)),spares,scan)
TILE_PLACE_INPUT := $(call place_input,$(TILE))
$(TILE_DIR)/spares.hash: FORCE $(TILE_DIR)/scan.hash
	$(call stamp,$(TILE_DIR)/scan.hash flow/spares.tcl,)
$(TILE_DIR)/spares.odb: $(TILE_DIR)/spares.hash $(TILE_DIR)/scan.odb
	$(call layout,TILE,flow/spares.tcl,spares)
tile-spares: $(TILE_DIR)/spares.odb

$(TILE_DIR)/place.hash: FORCE $(TILE_DIR)/$(TILE_PLACE_INPUT).hash
	$(call stamp,$(TILE_DIR)/$(TILE_PLACE_INPUT).hash flow/place.tcl flow/stitch.tcl,)
$(TILE_DIR)/place.odb: $(TILE_DIR)/place.hash $(TILE_DIR)/$(TILE_PLACE_INPUT).odb
	$(call layout,TILE,flow/place.tcl,place,PLACE_INPUT=$(TILE_DIR)/$(TILE_PLACE_INPUT).odb)
tile-place: $(TILE_DIR)/place.odb

# Tile clock tree, routing, recovery and final database
# These stages time setup at SS and hold at FF in one session, on wires estimated from
# the extraction rules. A level's own steps of a stage are stamped with the stage.
TILE_CORNERS = FAST_LIBS='$(FF_LIBS)' EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_HOOK_FILES = $(sort $(wildcard $(PNR_HOOKS)/*.tcl))
level_steps = $(sort $(wildcard flow/$(1)/$(2)_*.tcl))
$(TILE_DIR)/cts.hash: FORCE $(TILE_DIR)/place.hash
	$(call stamp,$(TILE_DIR)/place.hash flow/cts.tcl $(call level_steps,$(TILE),cts) constraints/$(TILE).func.sdc \
	  $(LAYOUT_HOOK_FILES),)
$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.hash $(TILE_DIR)/place.odb
	$(call layout,TILE,flow/cts.tcl,cts,$(TILE_CORNERS))
tile-cts: $(TILE_DIR)/cts.odb

$(TILE_DIR)/route.hash: FORCE $(TILE_DIR)/cts.hash
	$(call stamp,$(TILE_DIR)/cts.hash flow/route.tcl,)
$(TILE_DIR)/route.odb: $(TILE_DIR)/route.hash $(TILE_DIR)/cts.odb
	$(call layout,TILE,flow/route.tcl,route,$(TILE_CORNERS))
tile-route: $(TILE_DIR)/route.odb

$(TILE_DIR)/recover.hash: FORCE $(TILE_DIR)/route.hash
	$(call stamp,$(TILE_DIR)/route.hash flow/recover.tcl,)
$(TILE_DIR)/recover.odb: $(TILE_DIR)/recover.hash $(TILE_DIR)/route.odb
	$(call layout,TILE,flow/recover.tcl,recover,$(TILE_CORNERS))
tile-recover: $(TILE_DIR)/recover.odb

TILE_FINAL_DIR := $(TILE_DIR)/final
$(TILE_DIR)/final.hash: FORCE $(TILE_DIR)/recover.hash
	$(call stamp,$(TILE_DIR)/recover.hash flow/final.tcl,)
$(TILE_DIR)/final.odb: $(TILE_DIR)/final.hash $(TILE_DIR)/recover.odb
	$(call layout,TILE,flow/final.tcl,final,$(TILE_CORNERS) FINAL_DIR=$(TILE_FINAL_DIR))

# Stream the routed tile into the kit's cell layouts
# The technology file names its LEF files relative to the DEF, so a run-time copy names them in full.
TILE_GDS := $(TILE_FINAL_DIR)/$(TILE).gds
$(TILE_FINAL_DIR)/stream.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@
$(TILE_GDS): $(TILE_DIR)/final.odb $(TILE_FINAL_DIR)/stream.lyt flow/stream.py
	@echo "flow: GDS of $(TILE)"
	@set -o pipefail; $(STREAM_RUN) -rd def=$(TILE_FINAL_DIR)/$(TILE).def -rd tech=$(TILE_FINAL_DIR)/stream.lyt \
	  -rd cells='$(CELL_GDS)' -rd blocks= -rd empty= -rd out=$@ -r flow/stream.py 2>&1 | tee $(TILE_DIR)/logs/stream.log
tile-final: $(TILE_GDS)
tile-gds: $(TILE_GDS)

# Tile timing by mode
$(TILE_DIR)/reports/place.%.rpt: $(TILE_DIR)/place.odb constraints/$(TILE).%.sdc flow/timing.tcl
	$(call layout,TILE,flow/timing.tcl,timing.$*,MODE=$* SDC=constraints/$(TILE).$*.sdc)
tile-timing: $(TILE_DIR)/reports/place.func.rpt $(TILE_DIR)/reports/place.shift.rpt

# Tile equivalence of the placed netlist against the RTL
# The proof runs in two jobs: the RTL against the synthesized netlist with the synthesis
# hints, then the synthesized netlist against the placed one register by register. Both
# netlists of the second job lose their scan outputs, which only the placed one drives.
TILE_EQUIV_DIR = $(TILE_DIR)/equiv
EQUIV_LIBS = $(foreach lib,$(SS_LIBS),'$(lib)',)
define equiv_job
	@sed -e "s|@LIBS@|$(EQUIV_LIBS)|; s|,\]|]|; s|@THREADS@|$(THREADS)|" $(1) > $(TILE_EQUIV_DIR)/$(2).yaml
	@echo "flow: equivalence job $(2) of $(TILE)"
	@set -o pipefail; cd $(realpath $(TILE_DIR))/equiv && $(EQUIV_RUN) $(2).yaml 2>&1 | tee ../logs/equiv.$(2).log
endef
$(TILE_EQUIV_DIR)/pass: $(TILE_DIR)/place.odb $(TILE_DIR)/synth/synth.v tools/equiv.$(TILE).yaml \
  tools/equiv.$(TILE).layout.yaml flow/equiv_netlist.tcl
	@rm -rf $(TILE_EQUIV_DIR) && mkdir -p $(TILE_EQUIV_DIR)/in
	@echo "flow: reference of $(TILE)"
	@$(EQUIV_REF) --top $(TILE) -o $(TILE_EQUIV_DIR)/in/ref.v $(FLOW_TILE_RTL) \
	  > $(TILE_DIR)/logs/equiv_ref.log 2>&1 || (tail $(TILE_DIR)/logs/equiv_ref.log; exit 1)
	@cp $(TILE_DIR)/synth/synth.v $(TILE_EQUIV_DIR)/in/synth.v
	@cp -r $(TILE_DIR)/synth/hints $(TILE_EQUIV_DIR)/in/hints
	$(call layout,TILE,flow/equiv_netlist.tcl,equiv_synth,NETLIST_IN=$(TILE_DIR)/synth/synth.v \
	  NETLIST_OUT=$(TILE_EQUIV_DIR)/in/synth_functional.v)
	$(call layout,TILE,flow/equiv_netlist.tcl,equiv_placed,NETLIST_OUT=$(TILE_EQUIV_DIR)/in/placed_functional.v)
	$(call equiv_job,tools/equiv.$(TILE).yaml,rtl)
	$(call equiv_job,tools/equiv.$(TILE).layout.yaml,layout)
	@touch $@
tile-equiv: $(TILE_EQUIV_DIR)/pass

# Top synthesis, with the tile as a box
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
$(TOP_DIR)/synth.hash: FORCE $(FLOW_RTL_READY) $(FLOW_TOP_RTL_READY)
	$(call stamp,$(FLOW_TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) tools/tools.mk,$(SYNTH_DONT_USE) $(THREADS))
$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth.hash
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@echo "flow: synthesis of $(TOP)"
	@set -o pipefail; DESIGN=$(TOP) SYNTH_OUT=$(@D) SYNTH_LIBS='$(SS_LIBS) $(SRAM_LIBS)' RTL_FILES='$(FLOW_TOP_RTL)' \
	  SYNTH_BLACKBOXES=$(TILE) SYNTH_SDC=constraints/$(TOP).func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_RUN) 2>&1 | tee $(TOP_DIR)/logs/synth.log
top-synth: $(TOP_DIR)/synth/synth.v

# Tile abstract and timing views, one corner a session
TILE_VIEW_DIR := $(TILE_DIR)/views
TILE_VIEW_STAGE ?= final
TILE_VIEWS := $(TILE_VIEW_DIR)/$(TILE).lef $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)
$(TILE_VIEW_DIR)/model.sdc: constraints/$(TILE).func.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
TILE_VIEW_SPEF = $(if $(filter final,$(TILE_VIEW_STAGE)),VIEW_SPEF=$(TILE_FINAL_DIR)/$(TILE).spef)
$(TILE_VIEW_DIR)/$(TILE)_%.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_DIR)/model.sdc flow/views.tcl
	$(call layout,TILE,flow/views.tcl,views.$*,CORNER=$* CORNER_LIBS='$($*_LIBS)' CORNER_MACRO_LIBS= \
	  VIEW_DIR=$(TILE_VIEW_DIR) VIEW_STAGE=$(TILE_VIEW_STAGE) MODEL_SDC=$(TILE_VIEW_DIR)/model.sdc $(TILE_VIEW_SPEF))
$(TILE_VIEW_DIR)/$(TILE).lef: $(TILE_VIEW_DIR)/$(TILE)_SS.lib
tile-views: $(TILE_VIEWS)


# Floorplan and scan check of the placed tile
# The check also runs once on the unstitched scan database, where it must fail.
CHECK_SCRIPT := scripts/check_floorplan.tcl
define floorplan_check
	@mkdir -p $($(1)_DIR)/logs
	@set -o pipefail; TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' \
	  SETTINGS=$(call level_settings,$($(1))) DESIGN=$($(1)) CHECK_DB=$(2) $(3) \
	  $(PNR_RUN) $(CHECK_SCRIPT) 2>&1 | tee $($(1)_DIR)/logs/$(4).log
endef
tile-check: $(TILE_DIR)/place.odb
	$(call floorplan_check,TILE,$(TILE_DIR)/place.odb,,check)
tile-check-bad: $(TILE_DIR)/scan.odb
	@if $(MAKE) --no-print-directory tile-check-on-scan; then echo "check: passed an unstitched database"; exit 1; \
	else echo "check: failed on the unstitched database, as it must"; fi
tile-check-on-scan:
	$(call floorplan_check,TILE,$(TILE_DIR)/scan.odb,,check_bad)
.PHONY: tile-check-bad tile-check-on-scan

# Picture of the placed tile
$(TILE_DIR)/$(TILE)_place.png: $(TILE_DIR)/place.odb flow/image.tcl $(call level_settings_files,$(TILE))
	@echo "flow: picture of $(TILE)"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='' DEF=$(TILE_DIR)/place.def \
	  SETTINGS=$(call level_settings,$(TILE)) IMAGE=$@ IMAGE_WIDTH=800 $(VIEWER_RUN) flow/image.tcl 2>&1 | tee $(TILE_DIR)/logs/image.log
tile-image: $(TILE_DIR)/$(TILE)_place.png

# Picture of the routed tile
$(TILE_DIR)/$(TILE)_route.png: $(TILE_DIR)/final.odb flow/image.tcl $(call level_settings_files,$(TILE))
	@echo "flow: picture of the routed $(TILE)"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='' DEF=$(TILE_FINAL_DIR)/$(TILE).def \
	  SETTINGS=$(call level_settings,$(TILE)) IMAGE=$@ IMAGE_WIDTH=800 $(VIEWER_RUN) flow/image.tcl 2>&1 | tee $(TILE_DIR)/logs/image_route.log
tile-image-route: $(TILE_DIR)/$(TILE)_route.png

# Continuous integration: synthesis of both levels, the tile through placement, its
# equivalence and its floorplan check
TILE_LOGS = $(foreach stage,floorplan pdn scan place timing.func timing.shift,$(TILE_DIR)/logs/$(stage).log)
ci-flow:
	@$(MAKE) --no-print-directory top-synth tile-timing
	@$(LOG_CHECK) $(TILE_LOGS)
	@$(MAKE) --no-print-directory tile-equiv
	@$(MAKE) --no-print-directory tile-check

# Whole sign-off of the routed tile
# SIGNOFF_OUT gives the run a folder of its own, SIGNOFF_ONLY limits it to some groups,
# SIGNOFF_RECORD renews runs/signoff.csv and SIGNOFF_RELEASE applies the release bars.
tile-signoff: $(TILE_GDS) $(TILE_VIEWS)
	signoff run $(call level_config,$(TILE)) -j $(THREADS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_RECORD),--record) \
	  $(if $(SIGNOFF_RELEASE),--release)

# Constraints and taps of the placed tile under the early sign-off
tile-early: $(TILE_DIR)/place.odb
	signoff run $(call level_config,$(TILE)) --early $(TILE_DIR)/place.def --out $(TILE_DIR)/early
