# Metal-only ECO of the compact top on its spare cells

ECO_COMPACT_SRC ?= $(ROOT_BUILD)/eco-compact/src
ECO_SPARE_DIR ?= $(BUILD)/$(TOP)_metal_eco
METAL_ECO_TARGETS := spare-eco-start spare-eco-synth spare-eco-compare spare-eco-map spare-eco-patch spare-eco-proof \
  spare-eco-route spare-eco-cells spare-eco-summary spare-eco-image spare-eco-final spare-eco-views spare-eco-bad \
  spare-eco-signoff

# Layout runs of the ECO take eight threads, whatever the command line gives
METAL_ECO_THREADS := 8
$(METAL_ECO_TARGETS): override THREADS := $(METAL_ECO_THREADS)

# Only the compact derivative carries spares
ifneq ($(GRADE),compact)
$(METAL_ECO_TARGETS):
	@echo "spare-eco: the spare-cell ECO needs GRADE=compact"; exit 1
else

# Start database against release 1.3
# The lines of the release digests that name the compact top's GDS and netlist, and the
# tile's GDS that the changed top streams in, must match the start's final files. The
# check runs every time but names no rule of the released build, so that it never remakes
# the start, and it renews start.ok only when its result changes.
METAL_ECO_DIGESTS := runs/release-1.3.sha256
metal_eco_start_check = grep -E '  build/views/($(TOP)/$(TOP)\.(gds|v)|$(TILE)/$(TILE)\.gds)$$' $(1) \
  | sed -e 's|  build/views/$(TOP)/|  $(TOP_FINAL_DIR)/|; s|  build/views/$(TILE)/|  $(TILE_FINAL_DIR)/|' > $(2).list \
  && test "$$(wc -l < $(2).list)" -eq 3 && sha256sum -c $(2).list > $(2)
$(ECO_SPARE_DIR)/start.ok: FORCE
	@mkdir -p $(@D)
	@$(call metal_eco_start_check,$(METAL_ECO_DIGESTS),$@.part) \
	  || { cat $@.part; echo "spare-eco: the start files do not match the three lines of $(METAL_ECO_DIGESTS)"; exit 1; }
	@cat $@.part
	@if cmp -s $@.part $@; then rm -f $@.part; else mv -f $@.part $@; fi
spare-eco-start: $(ECO_SPARE_DIR)/start.ok

# Resynthesis of the patched RTL, with the script and settings of the released top
METAL_ECO_RTL = $(patsubst $(FLOW_RTL_DIR)/%,$(ECO_COMPACT_SRC)/rtl/%,$(FLOW_TOP_RTL))
$(ECO_SPARE_DIR)/synth.hash: FORCE $(ECO_COMPACT_SRC)/applied
	$(call stamp,$(METAL_ECO_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) tools/tools.mk,$(SYNTH_DONT_USE) $(THREADS))
$(ECO_SPARE_DIR)/synth/synth.v: $(ECO_SPARE_DIR)/synth.hash
	@mkdir -p $(@D) $(ECO_SPARE_DIR)/logs
	@echo "flow: synthesis of the patched $(TOP) for the spare ECO"
	@set -o pipefail; DESIGN=$(TOP) SYNTH_OUT=$(@D) SYNTH_LIBS='$(SS_LIBS) $(SRAM_LIBS)' RTL_FILES='$(METAL_ECO_RTL)' \
	  SYNTH_BLACKBOXES=$(TILE) SYNTH_SDC=constraints/$(TOP).func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_RUN) 2>&1 | tee $(ECO_SPARE_DIR)/logs/synth.log
spare-eco-synth: $(ECO_SPARE_DIR)/synth/synth.v

# Inputs from the released build are stamped by content and named by no rule, so that no
# step of the ECO can remake them.
METAL_ECO_MAP = flow/eco/spares_map.py
METAL_ECO_MAP_FILES := flow/eco/spares_map.py flow/eco/extract_patch.py
METAL_ECO_LIBS = $(SS_LIBS) $(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_SS.lib
METAL_ECO_START_NETLIST := $(TOP_FINAL_DIR)/$(TOP).v
METAL_ECO_START_DEF := $(TOP_FINAL_DIR)/$(TOP).def
METAL_ECO_START_GDS := $(TOP_FINAL_DIR)/$(TOP).gds
METAL_ECO_MANIFEST := $(TOP_DIR)/reports/spares.rpt
YOSYS ?= yosys

# Registers whose next value the patched RTL changes
# The released and the resynthesized netlists are cut at their registers and compared
# point by point. Any point other than a register's next value that differs stops the step.
METAL_ECO_CHANGED := $(ECO_SPARE_DIR)/reports/changed.rpt
$(ECO_SPARE_DIR)/compare.hash: FORCE $(ECO_SPARE_DIR)/synth.hash
	$(call stamp,$(ECO_SPARE_DIR)/synth.hash $(TOP_DIR)/synth/synth.v $(METAL_ECO_MAP_FILES),)
$(METAL_ECO_CHANGED): $(ECO_SPARE_DIR)/compare.hash $(ECO_SPARE_DIR)/synth/synth.v
	@mkdir -p $(@D) $(ECO_SPARE_DIR)/logs
	@echo "flow: registers changed by the patched RTL"
	@set -o pipefail; $(PYTHON) $(METAL_ECO_MAP) compare --old $(TOP_DIR)/synth/synth.v --new $(ECO_SPARE_DIR)/synth/synth.v \
	  --libs $(METAL_ECO_LIBS) --work $(ECO_SPARE_DIR)/compare --out $@.part --yosys $(YOSYS) \
	  2>&1 | tee $(ECO_SPARE_DIR)/logs/compare.log
	@mv -f $@.part $@
spare-eco-compare: $(METAL_ECO_CHANGED)

# Map of the patch onto the nearest free spares
METAL_ECO_PATCH_DIR := $(ECO_SPARE_DIR)/patch
METAL_ECO_PATCH := $(METAL_ECO_PATCH_DIR)/patch.tcl
METAL_ECO_USED := $(ECO_SPARE_DIR)/reports/spares_used.rpt
METAL_ECO_PATCH_SPEC := eco/compact/patch.txt

# A released pin weighs four patch cells in the choice of spares, so that the gates that
# join released logic sit beside it and the patch's own nets take the distance. The idle
# flag's released path then keeps most of its slack.
METAL_ECO_RELEASED_WEIGHT := 4
$(ECO_SPARE_DIR)/map.hash: FORCE $(ECO_SPARE_DIR)/compare.hash
	$(call stamp,$(ECO_SPARE_DIR)/compare.hash $(METAL_ECO_PATCH_SPEC) $(METAL_ECO_START_NETLIST) $(METAL_ECO_START_DEF) \
	  $(METAL_ECO_MANIFEST) $(METAL_ECO_MAP_FILES),$(METAL_ECO_RELEASED_WEIGHT))
$(METAL_ECO_PATCH): $(ECO_SPARE_DIR)/map.hash $(METAL_ECO_CHANGED) $(ECO_SPARE_DIR)/start.ok
	@mkdir -p $(@D) $(ECO_SPARE_DIR)/reports $(ECO_SPARE_DIR)/logs
	@echo "flow: map of the patch onto the spares of $(TOP)"
	@set -o pipefail; $(PYTHON) $(METAL_ECO_MAP) map --patch $(METAL_ECO_PATCH_SPEC) --netlist $(METAL_ECO_START_NETLIST) \
	  --defs $(METAL_ECO_START_DEF) --lefs $(CELL_LEFS) $(TOP_MACRO_LEFS) --spares $(METAL_ECO_MANIFEST) \
	  --new $(ECO_SPARE_DIR)/synth/synth.v --changed $(METAL_ECO_CHANGED) --libs $(METAL_ECO_LIBS) --released-weight $(METAL_ECO_RELEASED_WEIGHT) --out-tcl $@.part \
	  --used $(METAL_ECO_USED) --proof-names $(@D)/proof_names.txt --report $(ECO_SPARE_DIR)/reports/patch.rpt \
	  2>&1 | tee $(ECO_SPARE_DIR)/logs/map.log
	@mv -f $@.part $@
$(METAL_ECO_USED) $(METAL_ECO_PATCH_DIR)/proof_names.txt: $(METAL_ECO_PATCH)
	@test -f $@
spare-eco-map: $(METAL_ECO_PATCH)

# Layout sessions of the ECO
# Each starts from the released final database and applies the same patch.
METALECO := $(TOP)
METALECO_DIR := $(ECO_SPARE_DIR)
METALECO_MACRO_LEFS := $(TOP_MACRO_LEFS)
METALECO_MACRO_LIBS := $(TOP_MACRO_LIBS)
METAL_ECO_SETTINGS := flow/settings/$(TOP)_compact_eco.tcl
METAL_ECO_PATCHED := $(METAL_ECO_PATCH_DIR)/patched.v
METAL_ECO_LAYOUT = $(call layout,METALECO,$(1),$(2),$(TOP_CORNERS) ECO_START=$(TOP_DIR)/final.odb \
  ECO_START_SPEF=$(TOP_FINAL_DIR)/$(TOP).spef ECO_SETTINGS=$(METAL_ECO_SETTINGS) SPARE_PATCH=$(METAL_ECO_PATCH) \
  SPARE_PATCHED=$(METAL_ECO_PATCHED) $(3))

# Patched netlist, before any routing
$(ECO_SPARE_DIR)/patch.hash: FORCE $(ECO_SPARE_DIR)/map.hash
	$(call stamp,$(ECO_SPARE_DIR)/map.hash $(TOP_DIR)/final.odb flow/eco/spares.tcl $(METAL_ECO_SETTINGS),)
$(METAL_ECO_PATCHED): $(ECO_SPARE_DIR)/patch.hash $(METAL_ECO_PATCH)
	$(call METAL_ECO_LAYOUT,flow/eco/spares.tcl,patch,SPARE_ECO_STEP=patch)
spare-eco-patch: $(METAL_ECO_PATCHED)

# Proof of the patched netlist against the resynthesized RTL
# Both netlists lose their scan outputs. The patched one also has its flops' and the
# tiles' scan inputs tied low, which scan_en held at 0 leaves unread, and its spare flop
# takes the name of the register that it holds.
METALPROOF := $(TOP)
METALPROOF_DIR := $(ECO_SPARE_DIR)/equiv
METALPROOF_MACRO_LEFS = $(TOP_MACRO_LEFS)
METALPROOF_MACRO_LIBS = $(TOP_MACRO_LIBS)
METAL_ECO_PROOF_JOB := tools/equiv.$(TOP)_metal_eco.yaml
METAL_ECO_PROOF_THREADS := 2
METAL_ECO_PROOF_LIBS = $(foreach lib,$(METAL_ECO_LIBS),'$(abspath $(lib))',)
# $(1) level of the proof's layout sessions, $(2) patched netlist, $(3) names of the spare flops
define metal_eco_proof_inputs
	@rm -rf $($(1)_DIR) && mkdir -p $($(1)_DIR)/in $($(1)_DIR)/logs
	$(call layout,$(1),flow/equiv_netlist.tcl,equiv_synth,NETLIST_IN=$(ECO_SPARE_DIR)/synth/synth.v \
	  NETLIST_OUT=$($(1)_DIR)/in/synth_functional.v)
	$(call layout,$(1),flow/equiv_netlist.tcl,equiv_patched,NETLIST_IN=$(2) \
	  NETLIST_OUT=$($(1)_DIR)/patched_functional.v)
	@$(PYTHON) $(METAL_ECO_MAP) proof-copy --netlist $($(1)_DIR)/patched_functional.v \
	  --proof-names $(3) --libs $(METAL_ECO_LIBS) --out $($(1)_DIR)/in/patched_proof.v
	@sed -e "s|@LIBS@|$(METAL_ECO_PROOF_LIBS)|; s|,\]|]|; s|@THREADS@|$(METAL_ECO_PROOF_THREADS)|" $(METAL_ECO_PROOF_JOB) \
	  > $($(1)_DIR)/patch.yaml
endef
$(METALPROOF_DIR)/pass: $(METAL_ECO_PATCHED) $(ECO_SPARE_DIR)/synth/synth.v $(METAL_ECO_PROOF_JOB) flow/equiv_netlist.tcl
	$(call metal_eco_proof_inputs,METALPROOF,$(METAL_ECO_PATCHED),$(METAL_ECO_PATCH_DIR)/proof_names.txt)
	@echo "flow: equivalence of the patched $(TOP) on its spares"
	@set -o pipefail; cd "$$(realpath $(METALPROOF_DIR))" && start=$$(date +%s) && \
	  $(EQUIV_RUN) patch.yaml 2>&1 | tee logs/equiv.patch.log && \
	  echo "flow: patched $(TOP) proved equal in $$(( $$(date +%s) - start )) s"
	@touch $@
spare-eco-proof: $(METALPROOF_DIR)/pass

# Incremental route of the touched nets
$(ECO_SPARE_DIR)/route.hash: FORCE $(ECO_SPARE_DIR)/patch.hash
	$(call stamp,$(ECO_SPARE_DIR)/patch.hash $(TOP_FINAL_DIR)/$(TOP).spef,)
$(ECO_SPARE_DIR)/eco.odb: $(ECO_SPARE_DIR)/route.hash $(METALPROOF_DIR)/pass
	$(call METAL_ECO_LAYOUT,flow/eco/spares.tcl,route,SPARE_ECO_STEP=route)
spare-eco-route: $(ECO_SPARE_DIR)/eco.odb

# Final database, extraction and the timing of the touched nets
METAL_ECO_FINAL_DIR := $(ECO_SPARE_DIR)/final
$(ECO_SPARE_DIR)/final.hash: FORCE $(ECO_SPARE_DIR)/route.hash
	$(call stamp,$(ECO_SPARE_DIR)/route.hash flow/eco/spares_final.tcl,)
$(ECO_SPARE_DIR)/final.odb: $(ECO_SPARE_DIR)/final.hash $(ECO_SPARE_DIR)/eco.odb
	$(call METAL_ECO_LAYOUT,flow/eco/spares_final.tcl,final,FINAL_DIR=$(METAL_ECO_FINAL_DIR) \
	  SPARE_NETS=$(ECO_SPARE_DIR)/reports/spares.nets)

# Cells against the start
# Names, masters, places and orientations of every instance, fill included, must equal the start's.
METAL_ECO_CELLS := $(ECO_SPARE_DIR)/reports/cells.rpt
$(METAL_ECO_CELLS): $(ECO_SPARE_DIR)/final.odb $(METAL_ECO_MAP_FILES)
	@echo "flow: cells of the changed $(TOP) against the start"
	@$(PYTHON) $(METAL_ECO_MAP) cells --start $(METAL_ECO_START_DEF) --final $(METAL_ECO_FINAL_DIR)/$(TOP).def --report $@.part
	@mv -f $@.part $@
spare-eco-cells: $(METAL_ECO_CELLS)

# Stream the changed top into the cell layouts and the tile's GDS
METAL_ECO_GDS := $(METAL_ECO_FINAL_DIR)/$(TOP).gds
$(METAL_ECO_FINAL_DIR)/stream.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/spare_eco.mk
	@mkdir -p $(@D)
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_STREAM_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@
$(ECO_SPARE_DIR)/gds.hash: FORCE $(ECO_SPARE_DIR)/final.hash
	$(call stamp,$(ECO_SPARE_DIR)/final.hash $(TILE_GDS) $(TILE_VIEW_DIR)/$(TILE).lef flow/stream.py,)
$(METAL_ECO_GDS): $(ECO_SPARE_DIR)/gds.hash $(ECO_SPARE_DIR)/final.odb $(METAL_ECO_FINAL_DIR)/stream.lyt
	@echo "flow: GDS of the $(TOP) changed on its spares"
	@set -o pipefail; $(STREAM_RUN) -rd def=$(METAL_ECO_FINAL_DIR)/$(TOP).def -rd tech=$(METAL_ECO_FINAL_DIR)/stream.lyt \
	  -rd cells='$(CELL_GDS)' -rd blocks=$(TILE_GDS) -rd empty='$(notdir $(basename $(SRAM_LEFS)))' \
	  -rd out=$@ -r flow/stream.py 2>&1 | tee $(ECO_SPARE_DIR)/logs/stream.log

# Masks that differ from release 1.3
# Only the signal metals M1 to M7 and the vias between them (GDS layers 19 to 70 of the
# kit's map) may differ.
METAL_ECO_MASKS := $(ECO_SPARE_DIR)/reports/masks.rpt
METAL_ECO_ALLOWED_LAYERS := 19/0 21/0 20/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(METAL_ECO_MASKS): $(METAL_ECO_GDS) flow/eco/gds_layers.py
	@echo "flow: masks of the changed $(TOP) against release 1.3"
	@set -o pipefail; $(KLAYOUT_PYTHON) flow/eco/gds_layers.py --start $(METAL_ECO_START_GDS) --final $(METAL_ECO_GDS) \
	  --allowed $(METAL_ECO_ALLOWED_LAYERS) --report $@.part 2>&1 | tee $(ECO_SPARE_DIR)/logs/masks.log
	@mv -f $@.part $@

# Summary of the stage
# The patch's paths must keep this much setup and hold slack on the extracted wires.
METAL_ECO_SLACK_MARGIN_PS := 10
METAL_ECO_SUMMARY := $(ECO_SPARE_DIR)/reports/summary.rpt
$(METAL_ECO_SUMMARY): $(METAL_ECO_MASKS) $(METAL_ECO_CELLS) $(ECO_SPARE_DIR)/final.odb $(METAL_ECO_MAP_FILES)
	@$(PYTHON) $(METAL_ECO_MAP) summary --used $(METAL_ECO_USED) --nets $(ECO_SPARE_DIR)/reports/spares.nets \
	  --timing $(ECO_SPARE_DIR)/reports/spares.nets.rpt --masks $(METAL_ECO_MASKS) --cells $(METAL_ECO_CELLS) \
	  --slack $(ECO_SPARE_DIR)/reports/final.slack.rpt --start-def $(METAL_ECO_START_DEF) \
	  --final-def $(METAL_ECO_FINAL_DIR)/$(TOP).def --margin-ps $(METAL_ECO_SLACK_MARGIN_PS) --out $@.part
	@mv -f $@.part $@
spare-eco-summary: $(METAL_ECO_SUMMARY)

# Picture of the changed top
$(ECO_SPARE_DIR)/$(TOP)_route.png: $(METAL_ECO_GDS) flow/image.tcl $(TOP_SETTINGS)
	@echo "flow: picture of the $(TOP) changed on its spares"
	@set -o pipefail; TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$(METAL_ECO_FINAL_DIR)/$(TOP).def SETTINGS=$(TOP_SETTINGS) IMAGE=$@ IMAGE_WIDTH=800 $(VIEWER_RUN) flow/image.tcl \
	  2>&1 | tee $(ECO_SPARE_DIR)/logs/image_route.log
spare-eco-image: $(ECO_SPARE_DIR)/$(TOP)_route.png

spare-eco-final: $(METAL_ECO_GDS) $(METAL_ECO_CELLS) $(METAL_ECO_SUMMARY) spare-eco-image

# Each check of the stage on a bad input, where it must fail
# The patch cases of tests/cases/spare_eco leave the status read undriven, which the map
# must refuse, and leave vtx_tvalid out of the idle flag with functions stated to match,
# which the map takes and the proof must refuse. The start digests, the final DEF and the
# allowed masks are edited here, each so that exactly one thing is wrong.
METAL_ECO_BAD_DIR := $(ECO_SPARE_DIR)/bad
METAL_ECO_CASES := tests/cases/spare_eco
METALBAD := $(TOP)
METALBAD_DIR := $(METAL_ECO_BAD_DIR)
METALBAD_MACRO_LEFS := $(TOP_MACRO_LEFS)
METALBAD_MACRO_LIBS := $(TOP_MACRO_LIBS)
METALBADPROOF := $(TOP)
METALBADPROOF_DIR := $(METAL_ECO_BAD_DIR)/equiv
METALBADPROOF_MACRO_LEFS := $(TOP_MACRO_LEFS)
METALBADPROOF_MACRO_LIBS := $(TOP_MACRO_LIBS)
metal_eco_bad_map = $(PYTHON) $(METAL_ECO_MAP) map --patch $(METAL_ECO_BAD_DIR)/$(1).txt --netlist $(METAL_ECO_START_NETLIST) \
  --defs $(METAL_ECO_START_DEF) --lefs $(CELL_LEFS) $(TOP_MACRO_LEFS) --spares $(METAL_ECO_MANIFEST) \
  --new $(ECO_SPARE_DIR)/synth/synth.v --changed $(METAL_ECO_CHANGED) --libs $(METAL_ECO_LIBS) \
  --out-tcl $(METAL_ECO_BAD_DIR)/$(1).tcl --used $(METAL_ECO_BAD_DIR)/$(1).used.rpt \
  --proof-names $(METAL_ECO_BAD_DIR)/$(1).names.txt --report $(METAL_ECO_BAD_DIR)/$(1).rpt \
  > $(METAL_ECO_BAD_DIR)/$(1).log 2>&1
spare-eco-bad: $(METAL_ECO_SUMMARY)
	@rm -rf $(METAL_ECO_BAD_DIR) && mkdir -p $(METAL_ECO_BAD_DIR)/logs

# A start file whose digest is not release 1.3's
	@sed -e '\|  build/views/$(TOP)/$(TOP)\.gds$$|{s/^[0-9a-e]/f/;t;s/^f/0/}' $(METAL_ECO_DIGESTS) \
	  > $(METAL_ECO_BAD_DIR)/release-bad.sha256
	@if $(call metal_eco_start_check,$(METAL_ECO_BAD_DIR)/release-bad.sha256,$(METAL_ECO_BAD_DIR)/start.bad); then \
	  echo "spare-eco-bad: a changed digest passed the start check"; exit 1; fi
	@test "$$(grep -c ': FAILED$$' $(METAL_ECO_BAD_DIR)/start.bad)" -eq 1 \
	  || { echo "spare-eco-bad: not exactly the changed digest failed"; exit 1; }
	@echo "spare-eco-bad: the start check failed on the changed digest, as it must"

# A patch that leaves a changed register undriven
	@sed -f $(METAL_ECO_CASES)/no_status_read.sed $(METAL_ECO_PATCH_SPEC) > $(METAL_ECO_BAD_DIR)/no_status_read.txt
	@if $(call metal_eco_bad_map,no_status_read); then echo "spare-eco-bad: the map took a patch that misses a register"; exit 1; fi
	@grep -q "the comparison finds \[('u_register_block.access_read_data\[3\]', 'changed')\]" \
	  $(METAL_ECO_BAD_DIR)/no_status_read.log || { echo "spare-eco-bad: the map failed for another reason"; exit 1; }
	@echo "spare-eco-bad: the map refused the patch without the status read, as it must"

# A patch whose idle flag misses vtx_tvalid
	@sed -f $(METAL_ECO_CASES)/idle_without_valid.sed $(METAL_ECO_PATCH_SPEC) > $(METAL_ECO_BAD_DIR)/idle_without_valid.txt
	@$(call metal_eco_bad_map,idle_without_valid) || { echo "spare-eco-bad: the map refused the idle case"; exit 1; }
	$(call layout,METALBAD,flow/eco/spares.tcl,patch,$(TOP_CORNERS) ECO_START=$(TOP_DIR)/final.odb \
	  ECO_START_SPEF=$(TOP_FINAL_DIR)/$(TOP).spef ECO_SETTINGS=$(METAL_ECO_SETTINGS) \
	  SPARE_PATCH=$(METAL_ECO_BAD_DIR)/idle_without_valid.tcl SPARE_PATCHED=$(METAL_ECO_BAD_DIR)/patched.v SPARE_ECO_STEP=patch)
	$(call metal_eco_proof_inputs,METALBADPROOF,$(METAL_ECO_BAD_DIR)/patched.v,$(METAL_ECO_BAD_DIR)/idle_without_valid.names.txt)
	@cd "$$(realpath $(METALBADPROOF_DIR))" && $(EQUIV_RUN) patch.yaml > logs/equiv.patch.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "spare-eco-bad: the proof ended with $$status, not 1, on the idle case"; exit 1; fi
	@echo "spare-eco-bad: the proof failed on the idle flag without vtx_tvalid, as it must"

# A used spare moved by one site
	@awk -v name="$$(awk 'NR == 2 { print $$1 }' $(METAL_ECO_USED))" \
	  '!done && $$1 == "-" && $$2 == name { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } done = 1 } { print }' \
	  $(METAL_ECO_FINAL_DIR)/$(TOP).def > $(METAL_ECO_BAD_DIR)/moved.def
	@if $(PYTHON) $(METAL_ECO_MAP) cells --start $(METAL_ECO_START_DEF) --final $(METAL_ECO_BAD_DIR)/moved.def \
	  --report $(METAL_ECO_BAD_DIR)/cells.rpt > $(METAL_ECO_BAD_DIR)/cells.log 2>&1; then \
	  echo "spare-eco-bad: a moved spare passed the cell check"; exit 1; fi
	@grep -q "^instances: .* 1 differ" $(METAL_ECO_BAD_DIR)/cells.rpt \
	  || { echo "spare-eco-bad: not exactly the moved spare failed"; exit 1; }
	@echo "spare-eco-bad: the cell check failed on the moved spare, as it must"

# M7 taken off the masks that may differ
	@if $(KLAYOUT_PYTHON) flow/eco/gds_layers.py --start $(METAL_ECO_START_GDS) --final $(METAL_ECO_GDS) \
	  --allowed $(filter-out 70/0,$(METAL_ECO_ALLOWED_LAYERS)) --report $(METAL_ECO_BAD_DIR)/masks.rpt \
	  > $(METAL_ECO_BAD_DIR)/masks.log 2>&1; then echo "spare-eco-bad: a change on M7 passed the mask check"; exit 1; fi
	@grep -q "layers outside the allowed ones differ: 70/0;" $(METAL_ECO_BAD_DIR)/masks.log \
	  || { echo "spare-eco-bad: the mask check failed for another reason"; exit 1; }
	@echo "spare-eco-bad: the mask check failed on M7, as it must"

# Abstract and timing views of the changed top, one corner a session
METAL_ECO_VIEW_DIR := $(ECO_SPARE_DIR)/views
METAL_ECO_VIEWS := $(METAL_ECO_VIEW_DIR)/$(TOP).lef $(foreach corner,SS TT FF,$(METAL_ECO_VIEW_DIR)/$(TOP)_$(corner).lib)
$(METAL_ECO_VIEW_DIR)/model.sdc: constraints/$(TOP).func.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
$(METAL_ECO_VIEW_DIR)/$(TOP)_%.lib: $(METAL_ECO_GDS) $(METAL_ECO_VIEW_DIR)/model.sdc flow/views.tcl
	$(call layout,METALECO,flow/views.tcl,views.$*,CORNER=$* CORNER_LIBS='$($*_LIBS)' \
	  CORNER_MACRO_LIBS='$(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_$*.lib' VIEW_DIR=$(METAL_ECO_VIEW_DIR) VIEW_STAGE=final \
	  MODEL_SDC=$(METAL_ECO_VIEW_DIR)/model.sdc VIEW_SPEF=$(METAL_ECO_FINAL_DIR)/$(TOP).spef)
$(METAL_ECO_VIEW_DIR)/$(TOP).lef: $(METAL_ECO_VIEW_DIR)/$(TOP)_SS.lib
spare-eco-views: $(METAL_ECO_VIEWS)

endif

.PHONY: $(METAL_ECO_TARGETS)
