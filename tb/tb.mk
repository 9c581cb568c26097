# Engine top testbench

TOP_RTL ?= rtl/vtx_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_BENCH := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx2_ASAP7_75t_R.sv \
  tb/vtx_tile_reset_check.sv tb/vtx_tile_sequencer_check.sv tb/vtx_tile_result_check.sv \
  tb/vtx_tile_feed_check.sv tb/vtx_tile_checker.sv tb/coulee_vtx_checker.sv tb/coulee_vtx_tb.sv
TOP_TESTS := workload throughput sizes errors backpressure idle_gap core_reset csr_reset reset_sweep registers
TOP_PERIOD_NS := $(CORE_PERIOD_NS)
TOP_SIM_DIR := $(BUILD)/sim/top

# Runs that start the design from a random power-up state, once for each seed
TOP_RANDOM_START_TESTS := core_reset_alone
TOP_RANDOM_START_SEEDS := $(shell seq 1 16)
TOP_RUNS = $(foreach test,$(TOP_TESTS),$(if $(filter $(test),$(TOP_RANDOM_START_TESTS)),\
  $(addprefix $(test).,$(TOP_RANDOM_START_SEEDS)),$(test)))

.PHONY: sim sim-top

include tb/tile.mk
include tb/contexts.mk
include tb/gates.mk

sim: sim-top sim-fma sim-tile

# Run every top test, then fail if any log lacks BENCH PASS or holds BENCH FAIL.
sim-top:
	@mkdir -p $(TOP_SIM_DIR)
	@failed=""; \
	for run in $(TOP_RUNS); do \
	  test=$${run%%.*}; seed=$${run#*.}; \
	  if [ "$$seed" = "$$run" ]; then \
	    log=$(TOP_SIM_DIR)/$$test.log; command="$(SIM_TOP_CMD)"; echo "sim-top: +test=$$test"; \
	  else \
	    log=$(TOP_SIM_DIR)/$$run.log; command="$(call SIM_TOP_RANDOM_CMD,$$seed)"; \
	    echo "sim-top: +test=$$test from random start $$seed"; \
	  fi; \
	  start=$$(date +%s); \
	  $$command $(TOP_RTL) $(TOP_BENCH) +test=$$test +period_ns=$(TOP_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|BENCH|\[.*\] ERROR)' $$log; \
	  echo "sim-top: $$run took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-top: failed:$$failed (logs in $(TOP_SIM_DIR))"; exit 1; fi; \
	echo "sim-top: all $(words $(TOP_RUNS)) runs passed"
