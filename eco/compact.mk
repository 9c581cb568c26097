# Release 1.4: the compact top with status.dropped and the output stage in idle

ECO_COMPACT_DIR := $(ROOT_BUILD)/eco-compact
ECO_COMPACT_SRC := $(ECO_COMPACT_DIR)/src
ECO_COMPACT_PATCHES := eco/compact/rtl.patch $(wildcard eco/compact/tb.patch)
ECO_COMPACT_BASE_FILES = $(sort $(wildcard $(ECO_CSR_SRC)/rtl/*.sv $(ECO_CSR_SRC)/rtl/*/*.sv $(ECO_CSR_SRC)/tb/*.sv \
  $(ECO_CSR_SRC)/tb/*.mk $(ECO_CSR_SRC)/tb/models/*.sv))

.PHONY: eco-compact-sources sim-eco-compact-top ci-eco-compact spare-eco-signoff

# Second patched copy, on top of the mended copy of release 1.1
# The copy is remade when the content of the mended copy or of these patches changes. A patch that doesn't apply exactly, without fuzz, stops the build. The sign-off's
# description of the changed top, eco/compact/design.json, names the copy's files and is
# written by scripts/gen_design_json.py (make design-json).
$(ECO_COMPACT_DIR)/sources.hash: FORCE $(ECO_CSR_SRC)/applied
	$(call stamp,$(ECO_COMPACT_BASE_FILES) $(ECO_COMPACT_PATCHES),)
$(ECO_COMPACT_SRC)/applied: $(ECO_COMPACT_DIR)/sources.hash
	@rm -rf $(ECO_COMPACT_SRC) && mkdir -p $(ECO_COMPACT_SRC)
	@cp -r $(ECO_CSR_SRC)/rtl $(ECO_CSR_SRC)/tb $(ECO_COMPACT_SRC)/
	@for patch in $(ECO_COMPACT_PATCHES); do \
	  echo "eco-compact: applying $$patch"; \
	  patch -d $(ECO_COMPACT_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(abspath $$patch) || exit 1; \
	done
	@touch $@
eco-compact-sources: $(ECO_COMPACT_SRC)/applied

# Top testbench on the second copy, with the runs of the slave's mend and of release 1.4
# TOP_TESTS given to make replaces the whole list.
ECO_COMPACT_RTL = $(patsubst rtl/%,$(ECO_COMPACT_SRC)/rtl/%,$(TOP_RTL))
ECO_COMPACT_BENCH = $(patsubst tb/%,$(ECO_COMPACT_SRC)/tb/%,$(TOP_BENCH))
ECO_COMPACT_NEW_TESTS := status_dropped dropped_clear_race output_idle reset_first_access
ECO_COMPACT_TESTS = $(if $(filter command line,$(origin TOP_TESTS)),$(TOP_TESTS),$(ECO_TESTS) $(ECO_CSR_NEW_TESTS) \
  $(ECO_COMPACT_NEW_TESTS))
sim-eco-compact-top: $(ECO_COMPACT_SRC)/applied
	@$(MAKE) --no-print-directory sim-top TOP_RTL='$(ECO_COMPACT_RTL)' TOP_BENCH='$(ECO_COMPACT_BENCH)' \
	  TOP_TESTS='$(ECO_COMPACT_TESTS)' TOP_SIM_DIR=$(BUILD)/sim/eco-compact

# Sources and benches of the changed top under the sign-off, for the continuous integration
ci-eco-compact: $(ECO_COMPACT_SRC)/applied
	signoff run signoff/$(SPARE_ECO_NAME).toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/ci/$(SPARE_ECO_NAME).function

# Whole sign-off of the changed top
# SIGNOFF_OUT gives the run another folder than the one that the views and their check read.
ifeq ($(GRADE),compact)
spare-eco-signoff: $(ECO_SPARE_DIR)/final/$(TOP).gds $(ECO_COMPACT_SRC)/applied
	signoff run signoff/$(SPARE_ECO_NAME).toml -j $(TOP_SIGNOFF_JOBS) --out $(or $(SIGNOFF_OUT),$(SPARE_ECO_SIGNOFF_DIR)) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_RECORD),--record) \
	  $(if $(SIGNOFF_RELEASE),--release)
endif
