# ECO of the engine top on the released database

ECO_TOP_DIR := $(BUILD)/$(TOP)_eco
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_CSR_SRC)/rtl/%,$(FLOW_TOP_RTL))

# Resynthesis of the patched RTL, with the script and settings of the released top
# The RTL is release 1.1's with the AXI4-Lite slave mended, and the ECO starts from release
# 1.0's database, so the one patch carries both changes.
$(ECO_TOP_DIR)/synth.hash: FORCE $(ECO_CSR_SRC)/applied
	$(call stamp,$(ECO_TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) tools/tools.mk,$(SYNTH_DONT_USE) $(THREADS))
$(ECO_TOP_DIR)/synth/synth.v: $(ECO_TOP_DIR)/synth.hash
	@mkdir -p $(@D) $(ECO_TOP_DIR)/logs
	@echo "flow: synthesis of the patched $(TOP)"
	@set -o pipefail; DESIGN=$(TOP) SYNTH_OUT=$(@D) SYNTH_LIBS='$(SS_LIBS) $(SRAM_LIBS)' RTL_FILES='$(ECO_TOP_RTL)' \
	  SYNTH_BLACKBOXES=$(TILE) SYNTH_SDC=constraints/$(TOP).func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_RUN) 2>&1 | tee $(ECO_TOP_DIR)/logs/synth.log
eco-synth: $(ECO_TOP_DIR)/synth/synth.v

.PHONY: eco-synth

# Patch of the released top
# The start is the released top's final database, rebuilt from the frozen RTL and scripts.
ECO_START := $(TOP_DIR)/final.odb
ECO_PATCH := $(ECO_TOP_DIR)/patch/patch.tcl
TOPECO := $(TOP)
TOPECO_DIR := $(ECO_TOP_DIR)
TOPECO_MACRO_LEFS := $(TOP_MACRO_LEFS)
TOPECO_MACRO_LIBS := $(TOP_MACRO_LIBS)
ECO_LAYOUT = $(call layout,TOPECO,$(1),$(2),$(TOP_CORNERS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) \
  ECO_START_SPEF=$(TOP_FINAL_DIR)/$(TOP).spef \
  ECO_SETTINGS=flow/settings/$(TOP)_eco.tcl $(3))

# Functional patch of the routed top
# The patch holds the logic that the changed RTL adds or replaces, as commands for the
# layout stage, with a report and the patched netlist for the proof.
ECO_PATCH_DIR := $(ECO_TOP_DIR)/patch
ECO_PATCH_LIBS = $(SS_LIBS) $(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_SS.lib
$(ECO_TOP_DIR)/patch.hash: FORCE $(ECO_TOP_DIR)/synth.hash $(TOP_DIR)/final.hash
	$(call stamp,$(ECO_TOP_DIR)/synth.hash $(TOP_DIR)/final.hash flow/eco/extract_patch.py $(ECO_PATCH_LIBS),)
$(ECO_PATCH): $(ECO_TOP_DIR)/patch.hash $(ECO_TOP_DIR)/synth/synth.v $(TOP_DIR)/final.odb $(ECO_TOP_DIR)/start.ok
	@mkdir -p $(@D) $(ECO_TOP_DIR)/logs
	@echo "flow: functional patch of $(TOP)"
	@set -o pipefail; $(PYTHON) flow/eco/extract_patch.py --old $(TOP_FINAL_DIR)/$(TOP).v \
	  --new $(ECO_TOP_DIR)/synth/synth.v --libs $(ECO_PATCH_LIBS) --out-tcl $@.part \
	  --out-netlist $(@D)/patched.v --report $(@D)/patch.rpt --seed 1 2>&1 | tee $(ECO_TOP_DIR)/logs/patch.log
	@mv -f $@.part $@
eco-patch: $(ECO_PATCH)

# Proof of the patched netlist against the synthesized patched RTL
# Both netlists lose their scan outputs, as in the tile's layout proof.
ECO_PROOF := $(TOP)
ECO_PROOF_DIR := $(ECO_TOP_DIR)/equiv
ECO_PROOF_MACRO_LEFS = $(TOP_MACRO_LEFS)
ECO_PROOF_MACRO_LIBS = $(TOP_MACRO_LIBS)
ECO_PROOF_LIBS = $(foreach lib,$(ECO_PATCH_LIBS),'$(abspath $(lib))',)
$(ECO_PROOF_DIR)/pass: $(ECO_PATCH) tools/equiv.$(TOP)_eco.yaml flow/equiv_netlist.tcl
	@rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)/in
	$(call layout,ECO_PROOF,flow/equiv_netlist.tcl,equiv_synth,NETLIST_IN=$(ECO_TOP_DIR)/synth/synth.v \
	  NETLIST_OUT=$(ECO_PROOF_DIR)/in/synth_functional.v)
	$(call layout,ECO_PROOF,flow/equiv_netlist.tcl,equiv_patched,NETLIST_IN=$(ECO_PATCH_DIR)/patched.v \
	  NETLIST_OUT=$(ECO_PROOF_DIR)/in/patched_functional.v)
	@sed -e "s|@LIBS@|$(ECO_PROOF_LIBS)|; s|,\]|]|; s|@THREADS@|$(THREADS)|" tools/equiv.$(TOP)_eco.yaml \
	  > $(ECO_PROOF_DIR)/patch.yaml
	@echo "flow: equivalence of the patched $(TOP)"
	@set -o pipefail; cd "$$(realpath $(ECO_PROOF_DIR))" && start=$$(date +%s) && \
	  $(EQUIV_RUN) patch.yaml 2>&1 | tee logs/equiv.patch.log && \
	  echo "flow: patched $(TOP) proved equal in $$(( $$(date +%s) - start )) s"
	@touch $@
eco-proof: $(ECO_PROOF_DIR)/pass

# Place, clock, stitch, repair and route the patch
$(ECO_TOP_DIR)/eco.hash: FORCE $(ECO_TOP_DIR)/patch.hash
	$(call stamp,$(ECO_TOP_DIR)/patch.hash flow/eco/patch.tcl flow/settings/$(TOP)_eco.tcl flow/stitch.tcl,)
$(ECO_TOP_DIR)/eco.odb: $(ECO_TOP_DIR)/eco.hash $(ECO_PROOF_DIR)/pass
	$(call ECO_LAYOUT,flow/eco/patch.tcl,eco)
eco-route: $(ECO_TOP_DIR)/eco.odb

# Fill, extraction and the final database
ECO_FINAL_DIR := $(ECO_TOP_DIR)/final
$(ECO_TOP_DIR)/final.hash: FORCE $(ECO_TOP_DIR)/eco.hash
	$(call stamp,$(ECO_TOP_DIR)/eco.hash flow/eco/final.tcl,)
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.hash $(ECO_TOP_DIR)/eco.odb
	$(call ECO_LAYOUT,flow/eco/final.tcl,final,FINAL_DIR=$(ECO_FINAL_DIR))

.PHONY: eco-patch eco-proof eco-route

# Stream the changed top into the cell layouts and the tile's GDS
ECO_GDS := $(ECO_FINAL_DIR)/$(TOP).gds
$(ECO_FINAL_DIR)/stream.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/eco.mk
	@mkdir -p $(@D)
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_STREAM_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@
$(ECO_TOP_DIR)/gds.hash: FORCE $(ECO_TOP_DIR)/final.hash
	$(call stamp,$(ECO_TOP_DIR)/final.hash $(TILE_FINAL_DIR)/$(TILE).gds $(TILE_VIEW_DIR)/$(TILE).lef flow/stream.py,)
$(ECO_GDS): $(ECO_TOP_DIR)/gds.hash $(ECO_TOP_DIR)/final.odb $(ECO_FINAL_DIR)/stream.lyt
	@echo "flow: GDS of the changed $(TOP)"
	@set -o pipefail; $(STREAM_RUN) -rd def=$(ECO_FINAL_DIR)/$(TOP).def -rd tech=$(ECO_FINAL_DIR)/stream.lyt \
	  -rd cells='$(CELL_GDS)' -rd blocks=$(TILE_FINAL_DIR)/$(TILE).gds -rd empty='$(notdir $(basename $(SRAM_LEFS)))' \
	  -rd out=$@ -r flow/stream.py 2>&1 | tee $(ECO_TOP_DIR)/logs/stream.log
eco-final: $(ECO_GDS)

# Picture of the changed top
$(ECO_TOP_DIR)/$(TOP)_route.png: $(ECO_GDS) flow/image.tcl $(TOP_SETTINGS)
	@echo "flow: picture of the changed $(TOP)"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$(ECO_FINAL_DIR)/$(TOP).def SETTINGS=$(TOP_SETTINGS) IMAGE=$@ IMAGE_WIDTH=800 $(VIEWER_RUN) flow/image.tcl \
	  2>&1 | tee $(ECO_TOP_DIR)/logs/image_route.log
eco-image: $(ECO_TOP_DIR)/$(TOP)_route.png

# Picture of the ECO's cells, highlighted on a 60 um square around their median
ECO_IMAGE_CELLS := eco_* *counter\\\[8\\\]* *high_latch\\\[8\\\]* clockgate$$_113* clockgate$$_114*
$(ECO_TOP_DIR)/$(TOP)_eco_cells.png: $(ECO_GDS) flow/eco/image.tcl
	@echo "flow: picture of the ECO's cells"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$(ECO_FINAL_DIR)/$(TOP).def IMAGE=$@ IMAGE_WIDTH=800 IMAGE_SPAN=60 ECO_CELLS='$(ECO_IMAGE_CELLS)' \
	  $(VIEWER_RUN) -gui flow/eco/image.tcl 2>&1 | tee $(ECO_TOP_DIR)/logs/image_eco.log
eco-image-cells: $(ECO_TOP_DIR)/$(TOP)_eco_cells.png

# Abstract and timing views of the changed top, one corner a session
ECO_VIEW_DIR := $(ECO_TOP_DIR)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/$(TOP).lef $(foreach corner,SS TT FF,$(ECO_VIEW_DIR)/$(TOP)_$(corner).lib)
$(ECO_VIEW_DIR)/model.sdc: constraints/$(TOP).func.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
$(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_GDS) $(ECO_VIEW_DIR)/model.sdc flow/views.tcl
	$(call layout,TOPECO,flow/views.tcl,views.$*,CORNER=$* CORNER_LIBS='$($*_LIBS)' \
	  CORNER_MACRO_LIBS='$(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_$*.lib' VIEW_DIR=$(ECO_VIEW_DIR) VIEW_STAGE=final \
	  MODEL_SDC=$(ECO_VIEW_DIR)/model.sdc VIEW_SPEF=$(ECO_FINAL_DIR)/$(TOP).spef)
$(ECO_VIEW_DIR)/$(TOP).lef: $(ECO_VIEW_DIR)/$(TOP)_SS.lib
eco-views: $(ECO_VIEWS)

# Whole sign-off of the changed top
eco-signoff: $(ECO_GDS) $(ECO_CSR_SRC)/applied
	signoff run signoff/$(TOP)_eco.toml -j $(TOP_SIGNOFF_JOBS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_RECORD),--record) \
	  $(if $(SIGNOFF_RELEASE),--release)

.PHONY: eco-final eco-image eco-image-cells eco-views eco-signoff

# Compare the rebuilt start with release 1.0's hand-off views
# runs/release-1.0.sha256 holds the digests of release 1.0's GDS and netlists, as its
# manifest gave them. The ECO starts only from a database that reproduces them.
ECO_START_DIGESTS := runs/release-1.0.sha256
$(ECO_TOP_DIR)/start.ok: $(ECO_START_DIGESTS) $(TILE_GDS) $(TOP_GDS)
	@mkdir -p $(@D)
	@sed -e 's|  build/|  $(BUILD)/|' $< | sha256sum -c - | tee $@.part
	@mv $@.part $@
eco-start: $(ECO_TOP_DIR)/start.ok
.PHONY: eco-start
