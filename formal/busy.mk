# Property check of the tile's res_busy while a pair is in flight

SBY ?= sby
BUSY_FORMAL_DIR = $(BUILD)/formal/busy
BUSY_RTL_DIR = $(BUSY_FORMAL_DIR)/rtl
BUSY_COPIES := original coulee_vtx_eco_103
BUSY_RUNS := prove:PASS cover:PASS mutant_103:FAIL

.PHONY: prove-busy

# Prove res_busy on the tile, reach the covers, and fail top mutant 103
# The mutant applies to the tile's own RTL, which release 1.1 left as it was. A run passes
# only with the status that it expects, so an error, a time-out of 900 s or an unknown
# result fails the target, and the mutant must fail busy_in_flight.
prove-busy:
	@rm -rf $(BUSY_FORMAL_DIR)
	@for copy in $(BUSY_COPIES); do \
	  mkdir -p $(BUSY_RTL_DIR)/$$copy/rtl; \
	  cp -r rtl/vtx_pkg.sv rtl/tile $(BUSY_RTL_DIR)/$$copy/rtl/; \
	done
	@echo "formal: applying formal/mutants/coulee_vtx_eco_103.patch"
	@patch -d $(BUSY_RTL_DIR)/coulee_vtx_eco_103 -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  -i $(abspath formal/mutants/coulee_vtx_eco_103.patch)
	@export BUSY_CHECK_DIR=$(abspath formal/busy) BUSY_RTL_DIR=$(abspath $(BUSY_RTL_DIR)); \
	failed=""; \
	for run in $(BUSY_RUNS); do \
	  task=$${run%%:*}; \
	  expected=$${run#*:}; \
	  log=$(BUSY_FORMAL_DIR)/$$task.log; \
	  echo "formal: res_busy $$task, expecting $$expected"; \
	  start=$$(date +%s); \
	  $(SBY) -f -j 1 --prefix $(BUSY_FORMAL_DIR)/busy formal/busy/busy.sby $$task > $$log 2>&1; \
	  status=$$(cut -d' ' -f1 $(BUSY_FORMAL_DIR)/busy_$$task/status 2>/dev/null); \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "formal: res_busy $$task ended $${status:-without a status} in $$seconds s"; \
	  grep -E "summary: .*(returned|reached cover|unreached|failed assertion)" $$log | sed 's/^.*summary: */  /'; \
	  if [ "$$status" != "$$expected" ]; then \
	    failed="$$failed $$task"; \
	  elif [ "$$expected" = FAIL ] && ! grep -q "failed assertion busy_check\.busy_in_flight" $$log; then \
	    failed="$$failed $$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: res_busy check failed:$$failed"; exit 1; fi; \
	echo "formal: res_busy proved while a pair is in flight, every cover reached, mutant 103 failed"
