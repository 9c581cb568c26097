# Property checks of the counters

SBY ?= sby
COUNTER_FORMAL_DIR := $(BUILD)/formal/counter
COUNTER_RTL_DIR := $(COUNTER_FORMAL_DIR)/rtl
COUNTER_BROKEN := wrong_read wrong_half late_moment clear_latch
COUNTER_RUNS := prove:PASS cover:PASS $(addsuffix :FAIL,$(COUNTER_BROKEN))

.PHONY: prove-counter

# Prove the patched register block, reach its covers, and fail each broken copy
# A run passes only with the status that it expects, so an error, a time-out or an
# induction that does not close fails the target. A broken copy must fail an assertion.
prove-counter: $(ECO_SRC)/applied
	@rm -rf $(COUNTER_FORMAL_DIR)
	@mkdir -p $(COUNTER_RTL_DIR)/patched
	@cp $(ECO_SRC)/rtl/vtx_pkg.sv $(COUNTER_RTL_DIR)/
	@cp $(ECO_SRC)/rtl/top/vtx_register_block.sv $(COUNTER_RTL_DIR)/patched/
	@for name in $(COUNTER_BROKEN); do \
	  echo "formal: broken copy $$name"; \
	  mkdir -p $(COUNTER_RTL_DIR)/$$name; \
	  patch --fuzz=0 --quiet -o $(COUNTER_RTL_DIR)/$$name/vtx_register_block.sv \
	    $(COUNTER_RTL_DIR)/patched/vtx_register_block.sv formal/counter/$$name.patch || exit 1; \
	done
	@export COUNTER_CHECK_DIR=$(abspath formal/counter) COUNTER_RTL_DIR=$(abspath $(COUNTER_RTL_DIR)); \
	failed=""; \
	for run in $(COUNTER_RUNS); do \
	  task=$${run%%:*}; \
	  expected=$${run#*:}; \
	  log=$(COUNTER_FORMAL_DIR)/$$task.log; \
	  echo "formal: counter latch $$task, expecting $$expected"; \
	  start=$$(date +%s); \
	  COUNTER_BROKEN=$$task $(SBY) -f -j 2 --prefix $(COUNTER_FORMAL_DIR)/latch \
	    formal/counter/counter_latch.sby $$task > $$log 2>&1; \
	  status=$$(cut -d' ' -f1 $(COUNTER_FORMAL_DIR)/latch_$$task/status 2>/dev/null); \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "formal: counter latch $$task ended $${status:-without a status} in $$seconds s"; \
	  grep -E "successful proof|reached cover|failed assertion" $$log | sed 's/^.*summary: */  /'; \
	  if [ "$$status" != "$$expected" ]; then \
	    failed="$$failed $$task"; \
	  elif [ "$$expected" = FAIL ] && ! grep -q "failed assertion counter_latch_check\." $$log; then \
	    failed="$$failed $$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: counter latch check failed:$$failed"; exit 1; fi; \
	echo "formal: counter 8 latch proved, every cover reached, every broken copy failed"

# Property checks of counters 0 to 7, with top mutants 24 and 94, and of counter 8's start
COUNTERS_FORMAL_DIR := $(BUILD)/formal/counters
COUNTERS_RTL_DIR := $(COUNTERS_FORMAL_DIR)/rtl
COUNTERS_MUTANTS := 24 94
COUNTERS_RUNS := counters:prove:PASS counters:cover:PASS \
  $(foreach number,$(COUNTERS_MUTANTS),counters:mutant_$(number):FAIL) \
  stall_reset:exact:PASS stall_reset:reach:PASS stall_reset:earlier:FAIL stall_reset:later:FAIL

.PHONY: prove-counters

# Prove counters 0 to 7 of the patched register block, fail each mutant, and check the first
# stall cycle that counter 8 counts after a core reset, with one cycle earlier and one later
# failing. Every failing run must fail an assertion of the properties. Any other status, such
# as an error, a time-out of 900 s or an induction that does not close, fails the target.
prove-counters: $(ECO_SRC)/applied
	@rm -rf $(COUNTERS_FORMAL_DIR)
	@mkdir -p $(COUNTERS_RTL_DIR)/patched
	@cp $(ECO_SRC)/rtl/vtx_pkg.sv $(COUNTERS_RTL_DIR)/
	@cp $(ECO_SRC)/rtl/top/vtx_register_block.sv $(ECO_SRC)/rtl/top/vtx_track_input.sv $(COUNTERS_RTL_DIR)/patched/
	@for number in $(COUNTERS_MUTANTS); do \
	  echo "formal: applying formal/mutants/coulee_vtx_eco_$$number.patch"; \
	  mkdir -p $(COUNTERS_RTL_DIR)/coulee_vtx_eco_$$number/rtl/top; \
	  cp $(ECO_SRC)/rtl/top/vtx_register_block.sv $(COUNTERS_RTL_DIR)/coulee_vtx_eco_$$number/rtl/top/; \
	  patch -d $(COUNTERS_RTL_DIR)/coulee_vtx_eco_$$number -p1 --forward --fuzz=0 --no-backup-if-mismatch \
	    --quiet -i $(abspath formal/mutants/coulee_vtx_eco_$$number.patch) || exit 1; \
	done
	@export COUNTER_CHECK_DIR=$(abspath formal/counter) COUNTER_RTL_DIR=$(abspath $(COUNTERS_RTL_DIR)); \
	failed=""; \
	for run in $(COUNTERS_RUNS); do \
	  check=$${run%%:*}; \
	  task=$${run#*:}; task=$${task%%:*}; \
	  expected=$${run##*:}; \
	  log=$(COUNTERS_FORMAL_DIR)/$${check}_$$task.log; \
	  echo "formal: $$check $$task, expecting $$expected"; \
	  start=$$(date +%s); \
	  $(SBY) -f -j 2 --prefix $(COUNTERS_FORMAL_DIR)/$$check formal/counter/$$check.sby $$task > $$log 2>&1; \
	  status=$$(cut -d' ' -f1 $(COUNTERS_FORMAL_DIR)/$${check}_$$task/status 2>/dev/null); \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "formal: $$check $$task ended $${status:-without a status} in $$seconds s"; \
	  grep -E "summary: .*(successful proof|reached cover|unreached|failed assertion)" $$log | sed 's/^.*summary: */  /'; \
	  if [ "$$status" != "$$expected" ]; then \
	    failed="$$failed $${check}_$$task"; \
	  elif [ "$$expected" = FAIL ] && ! grep -qE "failed assertion $${check}_check\.(low_read|high_read|counter_write|stall_count)" $$log; then \
	    failed="$$failed $${check}_$$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: counters check failed:$$failed"; exit 1; fi; \
	echo "formal: counters 0 to 7 proved, mutants $(COUNTERS_MUTANTS) failed, counter 8 starts in the last reset cycle"
