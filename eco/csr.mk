# AXI4-Lite slave mend of the engine and the 1.1 GHz grade, on release 1.1's function

ECO_CSR_DIR := $(ROOT_BUILD)/eco-csr
ECO_CSR_SRC := $(ECO_CSR_DIR)/src
ECO_CSR_PATCHES := eco/csr/rtl.patch $(wildcard eco/csr/tb.patch)
ECO_CSR_BASE_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/*/*.sv $(ECO_SRC)/tb/*.sv \
  $(ECO_SRC)/tb/*.mk $(ECO_SRC)/tb/models/*.sv))

.PHONY: eco-csr-sources sim-csr-top ci-eco

# Mended copy, on top of release 1.1's
# The copy is remade when the content of release 1.1's copy or of these patches changes. A
# patch that doesn't apply exactly, without fuzz, stops the build.
$(ECO_CSR_DIR)/sources.hash: FORCE $(ECO_SRC)/applied
	$(call stamp,$(ECO_CSR_BASE_FILES) $(ECO_CSR_PATCHES),)
$(ECO_CSR_SRC)/applied: $(ECO_CSR_DIR)/sources.hash
	@rm -rf $(ECO_CSR_SRC) && mkdir -p $(ECO_CSR_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_CSR_SRC)/
	@for patch in $(ECO_CSR_PATCHES); do \
	  echo "eco-csr: applying $$patch"; \
	  patch -d $(ECO_CSR_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(abspath $$patch) || exit 1; \
	done
	@touch $@
eco-csr-sources: $(ECO_CSR_SRC)/applied

# Top testbench on the mended copy, with the runs of release 1.1 and of the mend
ECO_CSR_RTL = $(patsubst rtl/%,$(ECO_CSR_SRC)/rtl/%,$(TOP_RTL))
ECO_CSR_BENCH = $(patsubst tb/%,$(ECO_CSR_SRC)/tb/%,$(TOP_BENCH))
ECO_CSR_NEW_TESTS := core_reset_alone csr_reset_write csr_reset_read
ECO_CSR_TESTS = $(if $(filter command line,$(origin TOP_TESTS)),$(TOP_TESTS),$(ECO_TESTS) $(ECO_CSR_NEW_TESTS))
sim-csr-top: $(ECO_CSR_SRC)/applied
	@$(MAKE) --no-print-directory sim-top TOP_RTL='$(ECO_CSR_RTL)' TOP_BENCH='$(ECO_CSR_BENCH)' \
	  TOP_TESTS='$(ECO_CSR_TESTS)' TOP_SIM_DIR=$(BUILD)/sim/eco-csr

# Sources and benches of the changed top under the sign-off, for the continuous integration
ci-eco: $(ECO_CSR_SRC)/applied
	signoff run signoff/coulee_vtx_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/coulee_vtx_eco.function
