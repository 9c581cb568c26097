# Engine netlist with the tile checker

# TOP_RESULT_DIR and TOP_BENCH_FILE (scripts/checks/checks.mk) pick the top and its bench.
GATES_NETLIST ?= $(TOP_RESULT_DIR)/final/coulee_vtx.v
GATES_TESTS ?= workload core_reset
GATES_SEEDS ?= 1 2
GATES_SIM_DIR ?= $(BUILD)/sim/gates$(TOP_RESULT_TAG)
GATES_CELLS = $(GATES_SIM_DIR)/cells.v
GATES_KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)

# The tile runs as RTL under the netlist, so the tile checker binds as in sim-top.
# tb/coulee_vtx_checker.sv is left out, because its binds name engine units that the
# netlist no longer holds, and its gate check would count the netlist's clock gate cells.
GATES_SOURCES = $(GATES_CELLS) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  tb/models/ICGx2_ASAP7_75t_R.sv $(GATES_NETLIST) $(TILE_RTL) $(TILE_CHECK) $(TOP_BENCH_FILE)

.PHONY: sim-gates

# Run every test from every random start at once, one thread a run, then fail if any run
# fails or its log lacks BENCH PASS or holds BENCH FAIL.
sim-gates:
	@mkdir -p $(GATES_SIM_DIR)
	@if [ -z '$(value SIM_GATES_CMD)' ]; then echo "sim-gates: no SIM_GATES_CMD in tools/tools.mk"; exit 1; fi
	@if [ ! -f $(GATES_NETLIST) ]; then echo "sim-gates: no netlist at $(GATES_NETLIST)"; exit 1; fi

# The kit's models name the RVT cells only. The LVT and SLVT cells of the netlist get copies
# with the suffix changed, and the project's ICGx2_ASAP7_75t_R model replaces the kit's.
	@echo "sim-gates: cell models from $(PLATFORM_DIR)/verilog/stdcell"
	@awk '/^module ICGx2_ASAP7_75t_R /{skip=1} !skip{print} /^endmodule/{skip=0}' $(GATES_KIT_MODELS) > $(GATES_CELLS)
	@for vt in L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(GATES_KIT_MODELS) >> $(GATES_CELLS) || exit 1; done

	@echo "sim-gates: netlist $(GATES_NETLIST)$(if $(filter-out tb/coulee_vtx_tb.sv,$(TOP_BENCH_FILE)), with $(TOP_BENCH_FILE))"
	@declare -A jobs; \
	begin=$$(date +%s); \
	for test in $(GATES_TESTS); do \
	  for seed in $(GATES_SEEDS); do \
	    echo "sim-gates: +test=$$test from random start $$seed"; \
	    $(call SIM_GATES_CMD,$$seed) $(GATES_SOURCES) +test=$$test +period_ns=$(TOP_PERIOD_NS) \
	      > $(GATES_SIM_DIR)/$$test.seed$$seed.log 2>&1 & \
	    jobs[$$test.$$seed]=$$!; \
	  done; \
	done; \
	failed=""; \
	for test in $(GATES_TESTS); do \
	  for seed in $(GATES_SEEDS); do \
	    log=$(GATES_SIM_DIR)/$$test.seed$$seed.log; \
	    wait $${jobs[$$test.$$seed]}; \
	    status=$$?; \
	    grep -E '^(FIGURE|BENCH|\[.*\] ERROR)' $$log; \
	    grep -m 1 -A 1 '^ERROR' $$log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	      echo "sim-gates: $$test from start $$seed failed (exit $$status) after $$(( $$(date +%s) - begin )) s"; \
	      failed="$$failed $$test.seed$$seed"; \
	    else \
	      echo "sim-gates: $$test from start $$seed passed after $$(( $$(date +%s) - begin )) s"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-gates: failed:$$failed (logs in $(GATES_SIM_DIR))"; exit 1; fi; \
	echo "sim-gates: all $$(( $(words $(GATES_TESTS)) * $(words $(GATES_SEEDS)) )) runs passed"
