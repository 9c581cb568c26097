# Property check of counter 8's high-word latch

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
