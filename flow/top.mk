# Engine top flow by stage

TOP_FLOW := flow/$(TOP)
TOP_SETTINGS := flow/settings/$(TOP).tcl
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
EARLY_OUT ?= $(TOP_DIR)/early

# Macros of the top
# The tile's views come last, after the kit's SRAMs.
TOP_MACRO_LEFS := $(SRAM_LEFS) $(TILE_VIEW_DIR)/$(TILE).lef
TOP_MACRO_LIBS := $(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_SS.lib

# Top floorplan, power grid, scan swap and placement
TOP_FLOW_COMMON := flow/flow.mk flow/top.mk flow/load.tcl tools/tools.mk $(TOP_SETTINGS)

$(TOP_DIR)/floorplan.hash: FORCE $(TOP_DIR)/synth.hash $(TILE_VIEWS)
	$(call stamp,$(TOP_DIR)/synth.hash $(TILE_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW_COMMON),$(THREADS))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash $(TOP_DIR)/synth/synth.v
	$(call layout,TOP,$(TOP_FLOW)/floorplan.tcl,floorplan)
top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/pdn.hash: FORCE $(TOP_DIR)/floorplan.hash
	$(call stamp,$(TOP_DIR)/floorplan.hash $(TOP_FLOW)/pdn.tcl,)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.hash $(TOP_DIR)/floorplan.odb
	$(call layout,TOP,$(TOP_FLOW)/pdn.tcl,pdn)
top-pdn: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/scan.hash: FORCE $(TOP_DIR)/pdn.hash
	$(call stamp,$(TOP_DIR)/pdn.hash flow/scan.tcl,)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.hash $(TOP_DIR)/pdn.odb
	$(call layout,TOP,flow/scan.tcl,scan)
top-scan: $(TOP_DIR)/scan.odb

$(TOP_DIR)/place.hash: FORCE $(TOP_DIR)/scan.hash
	$(call stamp,$(TOP_DIR)/scan.hash $(TOP_FLOW)/place.tcl $(TILE_DIR)/reports/scan_chains.rpt,)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.hash $(TOP_DIR)/scan.odb
	$(call layout,TOP,$(TOP_FLOW)/place.tcl,place,TILE_SCAN_REPORT=$(TILE_DIR)/reports/scan_chains.rpt)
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
$(TOP_DIR)/$(TOP)_place.png: $(TOP_DIR)/place.odb $(TOP_FLOW)/image.tcl
	@echo "flow: picture of $(TOP)"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$(TOP_DIR)/place.def IMAGE=$@ IMAGE_WIDTH=800 $(VIEWER_RUN) $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP_DIR)/logs/image.log
top-image: $(TOP_DIR)/$(TOP)_place.png

# Floorplan and scan check of the placed top
top-check: $(TOP_DIR)/place.odb
	$(call floorplan_check,TOP,$(TOP_DIR)/place.odb,,check)

# Constraints and taps of the placed top
top-early: $(TOP_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/place.def --out $(EARLY_OUT)

.PHONY: top-congestion
