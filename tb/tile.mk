# Fit tile testbenches

TILE_RTL ?= rtl/vtx_pkg.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_CHECK := tb/vtx_tile_reset_check.sv tb/vtx_tile_sequencer_check.sv tb/vtx_tile_result_check.sv \
  tb/vtx_tile_feed_check.sv tb/vtx_tile_checker.sv
TILE_TESTS := workload normal special rounding backpressure feedgaps reset config
TILE_PERIOD_NS := $(CORE_PERIOD_NS)
TILE_SIM_DIR := $(BUILD)/sim/tile

.PHONY: sim-tile sim-fma

# Run every tile test, then fail if any log lacks BENCH PASS or holds BENCH FAIL.
sim-tile:
	@mkdir -p $(TILE_SIM_DIR)
	@failed=""; \
	for test in $(TILE_TESTS); do \
	  log=$(TILE_SIM_DIR)/$$test.log; \
	  echo "sim-tile: +test=$$test"; \
	  $(SIM_TILE_CMD) $(TILE_RTL) $(TILE_CHECK) tb/vtx_tile_tb.sv +test=$$test +period_ns=$(TILE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|BENCH|ERROR)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-tile: failed:$$failed (logs in $(TILE_SIM_DIR))"; exit 1; fi; \
	echo "sim-tile: all $(words $(TILE_TESTS)) tests passed"

sim-fma:
	@mkdir -p $(TILE_SIM_DIR)
	@log=$(TILE_SIM_DIR)/fma.log; \
	echo "sim-fma: tests/cases/fma_vectors.hex"; \
	$(SIM_FMA_CMD) $(TILE_RTL) tb/vtx_fma_tb.sv +period_ns=$(TILE_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	grep -E '^(BENCH|ERROR)' $$log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	  echo "sim-fma: failed (log in $$log)"; \
	  exit 1; \
	fi
