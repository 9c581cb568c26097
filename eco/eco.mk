# Release 1.1: the engine top with the track stream stall counter, as an ECO

ECO_DIR := $(ROOT_BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_BASE_FILES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.mk tb/models/*.sv))

.PHONY: eco-sources sim-eco-top

# Patched copy of the sources
# The copy is remade when the content of the sources or the patches changes. A patch that
# doesn't apply exactly, without fuzz, stops the build.
$(ECO_DIR)/sources.hash: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),)
$(ECO_SRC)/applied: $(ECO_DIR)/sources.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(abspath $$patch) || exit 1; \
	done
	@touch $@
eco-sources: $(ECO_SRC)/applied

# Top testbench on the patched copy, with the stall counter's own run
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_BENCH = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TOP_BENCH))
ECO_TESTS := $(TOP_TESTS) stall_counter
sim-eco-top: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory sim-top TOP_RTL='$(ECO_RTL)' TOP_BENCH='$(ECO_BENCH)' TOP_TESTS='$(ECO_TESTS)' \
	  TOP_SIM_DIR=$(BUILD)/sim/eco
