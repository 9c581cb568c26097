# Hand-off constraints and their timing check

VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_SDC_SCRIPT := flow/views_sdc.tcl

# Results and sign-off run of each level
# The top is the one in TOP_RESULT_DIR (scripts/checks/checks.mk), judged by the sign-off run
# of the same name, or for the compact top of release 1.4 by that of its sign-off level (the
# Makefile sets TOP_SIGNOFF_DIR). Each level is listed as its name, result folder and run folder.
TILE_SIGNOFF_DIR := $(BUILD)/signoff/$(TILE)
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/$(notdir $(TOP_RESULT_DIR))
VIEW_TOP_VIEW_DIR = $(TOP_RESULT_DIR)/views
VIEW_LEVELS = $(TILE) $(TILE_DIR) $(TILE_SIGNOFF_DIR) $(TOP) $(TOP_RESULT_DIR) $(TOP_SIGNOFF_DIR)
VIEW_TOP_FILES = $(TOP_RESULT_DIR)/final/$(TOP).gds $(VIEW_TOP_VIEW_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP_VIEW_DIR)/$(TOP)_$(corner).lib)

# Run-time copies of the kit's register libraries without the condition on the clock gates' falling arc
# With the condition, the timer leaves most ends of shift mode unconstrained and moves the clock
# arrivals of that mode, while sign-off times the gates without it. The views and their check
# both read these copies.
VIEW_LIB_DIR := $(BUILD)/views-lib
seq_copy = $(if $(findstring _SEQ_,$(1)),$(VIEW_LIB_DIR)/$(notdir $(1)),$(1))
corner_libs = $(foreach lib,$($(1)_LIBS),$(call seq_copy,$(lib)))
VIEW_SEQ_COPIES = $(filter $(VIEW_LIB_DIR)/%,$(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner))))
$(VIEW_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@awk 'previous ~ /timing_type : combinational_fall;/ && $$0 ~ /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next } \
	  { print; previous = $$0 }' $< > $@

# Resolved constraints by level, mode and corner, one session each
# A session reads the DEF that sign-off judges, with the libraries of its corner alone, and at
# the top also the SRAMs' typical view and the tile's view of that corner. The wires are those
# of the level's sign-off run. The top's files go to the views folder of its results.
# The sessions run in OpenROAD, where the sign-off's SDC procedure takes the same branch as in sign-off. In the
# layout tool it takes another, which picked a different reference register at every corner.
VIEW_SDC_TIMER ?= openroad
VIEW_SDC_RUN = $(VIEW_SDC_TIMER) -no_init -no_splash -exit -threads 1
TILE_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_DIR)/$(TILE).$(mode).$(corner).sdc))
TOP_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP_VIEW_DIR)/$(TOP).$(mode).$(corner).sdc))
signoff_spef = $(1)/parasitics/$(2).spef
top_libs = $(call corner_libs,$(1)) $(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_$(1).lib

# Run one session: level, its folder, corner, macro LEF files, libraries and sign-off run folder
define view_sdc_session
	@mkdir -p $(2)/logs
	@echo "views: constraints of $(1) in $$* mode at $(3)"
	@set -o pipefail; DESIGN=$(1) MODE=$$* CORNER=$(3) SDC=constraints/$(1).$$*.sdc VIEW_SDC=$$@ \
	  VIEW_DEF=$(2)/final/$(1).def VIEW_SPEF=$(call signoff_spef,$(6),$(3)) TECH_LEF='$(TECH_LEF)' \
	  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(4)' LIBS='$(5)' \
	  $(VIEW_SDC_RUN) $(VIEW_SDC_SCRIPT) 2>&1 | tee $(2)/logs/views_sdc.$$*.$(3).log | grep -e '^views:' -e 'rror'
endef

define view_sdc_rules
$(TILE_VIEW_DIR)/$(TILE).%.$(1).sdc: $(TILE_DIR)/final.odb $(call signoff_spef,$(TILE_SIGNOFF_DIR),$(1)) \
  constraints/$(TILE).%.sdc $(VIEW_SDC_SCRIPT) $(VIEW_SEQ_COPIES)
$(call view_sdc_session,$(TILE),$(TILE_DIR),$(1),,$(call corner_libs,$(1)),$(TILE_SIGNOFF_DIR))

$(VIEW_TOP_VIEW_DIR)/$(TOP).%.$(1).sdc: $(TOP_RESULT_DIR)/final.odb $(TILE_VIEWS) \
  $(call signoff_spef,$(TOP_SIGNOFF_DIR),$(1)) constraints/$(TOP).%.sdc $(VIEW_SDC_SCRIPT) $(VIEW_SEQ_COPIES)
$(call view_sdc_session,$(TOP),$(TOP_RESULT_DIR),$(1),$(TOP_MACRO_LEFS),$(call top_libs,$(1)),$(TOP_SIGNOFF_DIR))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rules,$(corner))))

views-sdc: $(TILE_VIEW_SDCS) $(TOP_VIEW_SDCS)

# Timing of each level from the views folder alone
# One timer session a level, mode and corner, as in sign-off, with that corner's constraints.
# Setup and hold slack at SS and FF must stay within VIEW_TOLERANCE_PS of the last whole sign-off
# run of the level.
TIMER ?= sta
TIMER_RUN = $(TIMER) -no_init -no_splash -exit -threads 1
VIEW_TOLERANCE_PS ?= 5
VIEW_CHECK_DIR ?= $(BUILD)/views-check$(VIEWS_SUFFIX)
VIEW_CHECK_CORNERS := SS FF
view_libs = $(call corner_libs,$(2)) \
  $(if $(filter $(TOP),$(1)),$(SRAM_LIBS) $(VIEWS_DIR)/$(TILE)/$(TILE)_$(2).lib)

VIEW_SESSIONS := $(foreach level,$(TILE) $(TOP),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  $(level).$(mode).$(corner))))
session_part = $(word $(1),$(subst ., ,$(2)))

# A session that fails leaves no result, which the comparison then reports.
$(VIEW_CHECK_DIR)/%.tsv: FORCE $(VIEW_SEQ_COPIES)
	@mkdir -p $(@D) && rm -f $@
	@echo "check-views: timing $(call session_part,1,$*) in $(call session_part,2,$*) mode at $(call session_part,3,$*)"
	@VIEW_DIR=$(VIEWS_DIR)/$(call session_part,1,$*) LEVEL=$(call session_part,1,$*) MODE=$(call session_part,2,$*) \
	  CORNER=$(call session_part,3,$*) \
	  LIBS='$(call view_libs,$(call session_part,1,$*),$(call session_part,3,$*))' RESULT=$@ \
	  $(TIMER_RUN) scripts/check_views.tcl > $(VIEW_CHECK_DIR)/$*.log 2>&1 \
	  || echo "check-views: session $* failed, see $(VIEW_CHECK_DIR)/$*.log"

check-views: $(foreach session,$(VIEW_SESSIONS),$(VIEW_CHECK_DIR)/$(session).tsv)
	@$(PYTHON) scripts/check_views.py --run $(TILE) $(TILE_SIGNOFF_DIR) --run $(TOP) $(TOP_SIGNOFF_DIR) \
	  --results $(VIEW_CHECK_DIR) --tolerance-ps $(VIEW_TOLERANCE_PS) $(VIEW_SESSIONS)

# The same check on views whose func constraints at SS carry a setup uncertainty 20 ps larger
# It must fail on the setup slack of both levels, and for no other reason.
VIEW_BAD_DIR := $(VIEW_CHECK_DIR)/bad
VIEW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
check-views-bad:
	@rm -rf $(VIEW_BAD_DIR) && mkdir -p $(VIEW_BAD_DIR)
	@for level in $(TILE) $(TOP); do \
	  mkdir -p $(VIEW_BAD_DIR)/views/$$level; \
	  for file in $(VIEWS_DIR)/$$level/*; do ln -s $(abspath $(VIEWS_DIR))/$$level/$${file##*/} $(VIEW_BAD_DIR)/views/$$level/; done; \
	  rm $(VIEW_BAD_DIR)/views/$$level/$$level.func.SS.sdc; \
	  sed -e 's/^set_clock_uncertainty -setup 33.000000 clk$$/set_clock_uncertainty -setup 53.000000 clk/' \
	    $(VIEWS_DIR)/$$level/$$level.func.SS.sdc > $(VIEW_BAD_DIR)/views/$$level/$$level.func.SS.sdc; \
	  if cmp -s $(VIEWS_DIR)/$$level/$$level.func.SS.sdc $(VIEW_BAD_DIR)/views/$$level/$$level.func.SS.sdc; then \
	    echo "check-views-bad: no uncertainty line changed in $$level.func.SS.sdc"; exit 1; fi; \
	done
	@set -o pipefail; if $(VIEW_MAKE) check-views VIEWS_DIR=$(VIEW_BAD_DIR)/views VIEW_CHECK_DIR=$(VIEW_BAD_DIR)/check \
	  VIEW_SESSIONS='$(TILE).func.SS $(TOP).func.SS' 2>&1 | tee $(VIEW_BAD_DIR)/check.log; then \
	  echo "check-views-bad: passed views with a changed uncertainty"; exit 1; fi
	@for level in $(TILE) $(TOP); do \
	  if ! grep -q "^check-views: FAIL $$level.func.SS setup slack" $(VIEW_BAD_DIR)/check.log; then \
	    echo "check-views-bad: the check failed, but not on the setup slack of $$level"; exit 1; fi; \
	done
	@if [ "$$(grep -c '^check-views: FAIL ' $(VIEW_BAD_DIR)/check.log)" != 2 ]; then \
	  echo "check-views-bad: the check failed for more than the two setup slacks"; exit 1; fi
	@echo "check-views-bad: failed on the setup slack of both levels, as it must"

.PHONY: views-sdc check-views check-views-bad
