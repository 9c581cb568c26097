# Engine top flow by stage

TOP_FLOW := flow/$(TOP)
TOP_SETTINGS := $(call level_settings,$(TOP))
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
EARLY_OUT ?= $(TOP_DIR)/early

# Macros of the top
# The tile's views come last, after the kit's SRAMs.
TOP_MACRO_LEFS := $(SRAM_LEFS) $(TILE_VIEW_DIR)/$(TILE).lef
TOP_MACRO_LIBS := $(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_SS.lib

# Top floorplan, power grid, scan swap and placement
TOP_FLOW_COMMON := flow/flow.mk flow/top.mk flow/load.tcl tools/tools.mk $(call level_settings_files,$(TOP))

# The tile's views are stamped by content and never remade from here, since the tile's own
# flow writes them.
$(TOP_DIR)/floorplan.hash: FORCE $(TOP_DIR)/synth.hash
	$(call stamp,$(TOP_DIR)/synth.hash $(TILE_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW_COMMON),$(THREADS))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash $(TOP_DIR)/synth/synth.v
	$(call layout,TOP,$(TOP_FLOW)/floorplan.tcl,floorplan)
top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/pdn.hash: FORCE $(TOP_DIR)/floorplan.hash
	$(call stamp,$(TOP_DIR)/floorplan.hash flow/pdn.tcl $(TOP_FLOW)/pdn_grid.tcl,)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.hash $(TOP_DIR)/floorplan.odb
	$(call layout,TOP,flow/pdn.tcl,pdn)
top-pdn: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/scan.hash: FORCE $(TOP_DIR)/pdn.hash
	$(call stamp,$(TOP_DIR)/pdn.hash flow/scan.tcl,)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.hash $(TOP_DIR)/pdn.odb
	$(call layout,TOP,flow/scan.tcl,scan)
top-scan: $(TOP_DIR)/scan.odb

TOP_PLACE_INPUT := $(call place_input,$(TOP))
$(TOP_DIR)/spares.hash: FORCE $(TOP_DIR)/scan.hash
	$(call stamp,$(TOP_DIR)/scan.hash flow/spares.tcl,)
$(TOP_DIR)/spares.odb: $(TOP_DIR)/spares.hash $(TOP_DIR)/scan.odb
	$(call layout,TOP,flow/spares.tcl,spares)
top-spares: $(TOP_DIR)/spares.odb

$(TOP_DIR)/place.hash: FORCE $(TOP_DIR)/$(TOP_PLACE_INPUT).hash
	$(call stamp,$(TOP_DIR)/$(TOP_PLACE_INPUT).hash $(TOP_FLOW)/place.tcl flow/stitch.tcl \
	  $(TILE_DIR)/reports/scan_chains.rpt,)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.hash $(TOP_DIR)/$(TOP_PLACE_INPUT).odb
	$(call layout,TOP,$(TOP_FLOW)/place.tcl,place,PLACE_INPUT=$(TOP_DIR)/$(TOP_PLACE_INPUT).odb \
	  TILE_SCAN_REPORT=$(TILE_DIR)/reports/scan_chains.rpt)
top-place: $(TOP_DIR)/place.odb

# Top timing by mode, at the slow corner with ideal clocks
$(TOP_DIR)/reports/place.%.rpt: $(TOP_DIR)/place.odb constraints/$(TOP).%.sdc flow/timing.tcl
	$(call layout,TOP,flow/timing.tcl,timing.$*,MODE=$* SDC=constraints/$(TOP).$*.sdc)
top-timing: $(TOP_DIR)/reports/place.func.rpt $(TOP_DIR)/reports/place.shift.rpt

# Spine routability, by one global route of the placed top
$(TOP_DIR)/reports/congestion.rpt: $(TOP_DIR)/place.odb $(TOP_FLOW)/congestion.tcl
	$(call layout,TOP,$(TOP_FLOW)/congestion.tcl,congestion)
top-congestion: $(TOP_DIR)/reports/congestion.rpt

# Picture of the placed top
$(TOP_DIR)/$(TOP)_place.png: $(TOP_DIR)/place.odb flow/image.tcl $(TOP_SETTINGS)
	@echo "flow: picture of $(TOP)"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$(TOP_DIR)/place.def SETTINGS=$(TOP_SETTINGS) IMAGE=$@ IMAGE_WIDTH=800 IMAGE_DENSITY=1 $(VIEWER_RUN) flow/image.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/image.log
top-image: $(TOP_DIR)/$(TOP)_place.png

# Floorplan and scan check of the placed top
top-check: $(TOP_DIR)/place.odb
	$(call floorplan_check,TOP,$(TOP_DIR)/place.odb,,check)

# Constraints and taps of the placed top
top-early: $(TOP_DIR)/place.odb
	signoff run $(call level_config,$(TOP)) --early $(TOP_DIR)/place.def --out $(EARLY_OUT)

.PHONY: top-congestion

# Top clock tree, routing, recovery and final database
# These stages time setup at SS and hold at SS and FF in one session. Each corner reads
# the tile's view of that corner, and both read the SRAMs' typical view.
TOP_CORNERS = SLOW_LIBS='$(SS_LIBS) $(TILE_VIEW_DIR)/$(TILE)_SS.lib' FAST_LIBS='$(FF_LIBS) $(TILE_VIEW_DIR)/$(TILE)_FF.lib' \
  MACRO_LIBS='$(SRAM_LIBS)' EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(TOP_DIR)/cts.hash: FORCE $(TOP_DIR)/place.hash
	$(call stamp,$(TOP_DIR)/place.hash flow/cts.tcl $(call level_steps,$(TOP),cts) $(TOP_SDC) $(TILE_VIEWS) \
	  $(LAYOUT_HOOK_FILES),)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.hash $(TOP_DIR)/place.odb
	$(call layout,TOP,flow/cts.tcl,cts,$(TOP_CORNERS))
top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/route.hash: FORCE $(TOP_DIR)/cts.hash
	$(call stamp,$(TOP_DIR)/cts.hash flow/route.tcl,)
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.hash $(TOP_DIR)/cts.odb
	$(call layout,TOP,flow/route.tcl,route,$(TOP_CORNERS))
top-route: $(TOP_DIR)/route.odb

$(TOP_DIR)/recover.hash: FORCE $(TOP_DIR)/route.hash
	$(call stamp,$(TOP_DIR)/route.hash flow/recover.tcl,)
$(TOP_DIR)/recover.odb: $(TOP_DIR)/recover.hash $(TOP_DIR)/route.odb
	$(call layout,TOP,flow/recover.tcl,recover,$(TOP_CORNERS))
top-recover: $(TOP_DIR)/recover.odb

TOP_FINAL_DIR := $(TOP_DIR)/final
$(TOP_DIR)/final.hash: FORCE $(TOP_DIR)/recover.hash
	$(call stamp,$(TOP_DIR)/recover.hash flow/final.tcl,)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.hash $(TOP_DIR)/recover.odb
	$(call layout,TOP,flow/final.tcl,final,$(TOP_CORNERS) FINAL_DIR=$(TOP_FINAL_DIR))

# Stream the routed top into the kit's cell layouts and the tile's GDS
# The kit has no layout of the SRAMs, so their cells stay empty, as in the stock flow.
TOP_GDS := $(TOP_FINAL_DIR)/$(TOP).gds
TOP_STREAM_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)
$(TOP_FINAL_DIR)/stream.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/top.mk
	@mkdir -p $(@D)
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_STREAM_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@
$(TOP_DIR)/gds.hash: FORCE $(TOP_DIR)/final.hash
	$(call stamp,$(TOP_DIR)/final.hash $(TILE_FINAL_DIR)/$(TILE).gds $(TILE_VIEW_DIR)/$(TILE).lef flow/stream.py,)
$(TOP_GDS): $(TOP_DIR)/gds.hash $(TOP_DIR)/final.odb $(TOP_FINAL_DIR)/stream.lyt
	@echo "flow: GDS of $(TOP)"
	@set -o pipefail; $(STREAM_RUN) -rd def=$(TOP_FINAL_DIR)/$(TOP).def -rd tech=$(TOP_FINAL_DIR)/stream.lyt \
	  -rd cells='$(CELL_GDS)' -rd blocks=$(TILE_FINAL_DIR)/$(TILE).gds -rd empty='$(notdir $(basename $(SRAM_LEFS)))' \
	  -rd out=$@ -r flow/stream.py 2>&1 | tee $(TOP_DIR)/logs/stream.log
top-final: $(TOP_GDS)

# Picture of the routed top
$(TOP_DIR)/$(TOP)_route.png: $(TOP_GDS) flow/image.tcl $(TOP_SETTINGS)
	@echo "flow: picture of the routed $(TOP)"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$(TOP_FINAL_DIR)/$(TOP).def SETTINGS=$(TOP_SETTINGS) IMAGE=$@ IMAGE_WIDTH=800 $(VIEWER_RUN) flow/image.tcl \
	  2>&1 | tee $(TOP_DIR)/logs/image_route.log
top-image-route: $(TOP_DIR)/$(TOP)_route.png

# Whole sign-off of the routed top
# SIGNOFF_OUT gives the run a folder of its own, SIGNOFF_ONLY limits it to some groups,
# SIGNOFF_RECORD renews runs/signoff.csv and SIGNOFF_RELEASE applies the release bars.
# A whole top run takes the flat engine of about 280,000 cells, which at 8 jobs reached the
# machine's 47 GB and was stopped for memory, so it runs TOP_SIGNOFF_JOBS jobs at a time.
TOP_SIGNOFF_JOBS ?= 4
top-signoff: $(TOP_GDS)
	signoff run $(call level_config,$(TOP)) -j $(TOP_SIGNOFF_JOBS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_RECORD),--record) \
	  $(if $(SIGNOFF_RELEASE),--release)

.PHONY: top-cts top-route top-recover top-final top-image-route top-signoff

# Engine abstract and timing views, one corner a session
# Each corner reads the tile's view of that corner; the SRAMs have a typical view only.
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/$(TOP).lef $(foreach corner,SS TT FF,$(TOP_VIEW_DIR)/$(TOP)_$(corner).lib)
$(TOP_VIEW_DIR)/model.sdc: constraints/$(TOP).func.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
$(TOP_VIEW_DIR)/$(TOP)_%.lib: $(TOP_GDS) $(TOP_VIEW_DIR)/model.sdc flow/views.tcl
	$(call layout,TOP,flow/views.tcl,views.$*,CORNER=$* CORNER_LIBS='$($*_LIBS)' \
	  CORNER_MACRO_LIBS='$(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_$*.lib' VIEW_DIR=$(TOP_VIEW_DIR) VIEW_STAGE=final \
	  MODEL_SDC=$(TOP_VIEW_DIR)/model.sdc VIEW_SPEF=$(TOP_FINAL_DIR)/$(TOP).spef)
$(TOP_VIEW_DIR)/$(TOP).lef: $(TOP_VIEW_DIR)/$(TOP)_SS.lib
top-views: $(TOP_VIEWS)

.PHONY: top-views
