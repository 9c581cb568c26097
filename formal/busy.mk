# Property check of the tile's res_busy while a pair is in flight and until its result is taken

SBY ?= sby
BUSY_FORMAL_DIR = $(BUILD)/formal/busy
BUSY_RTL_DIR = $(BUSY_FORMAL_DIR)/rtl
BUSY_BROKEN := last_beat_early sequencer_left_out
BUSY_COPIES := original coulee_vtx_eco_103 $(BUSY_BROKEN)
BUSY_RUNS := prove:PASS cover:PASS mutant_103:FAIL:busy_in_flight \
  taken:PASS taken_any_program:PASS taken_cover:PASS \
  taken_last_beat:FAIL:busy_until_taken taken_sequencer:FAIL:busy_until_taken

.PHONY: prove-busy

# Prove res_busy on the tile, reach the covers, and fail top mutant 103 and the broken copies
# The mutant applies to the tile's own RTL, which release 1.1 left as it was. A run passes
# only with the status that it expects, so an error, a time-out of 900 s or an unknown
# result fails the target, and a failing run must fail the assertion named in its entry.
prove-busy:
	@rm -rf $(BUSY_FORMAL_DIR)
	@for copy in $(BUSY_COPIES); do \
	  mkdir -p $(BUSY_RTL_DIR)/$$copy/rtl; \
	  cp -r rtl/vtx_pkg.sv rtl/tile $(BUSY_RTL_DIR)/$$copy/rtl/; \
	done
	@echo "formal: applying formal/mutants/coulee_vtx_eco_103.patch"
	@patch -d $(BUSY_RTL_DIR)/coulee_vtx_eco_103 -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  -i $(abspath formal/mutants/coulee_vtx_eco_103.patch)
	@for name in $(BUSY_BROKEN); do \
	  echo "formal: applying formal/busy/$$name.patch"; \
	  patch -d $(BUSY_RTL_DIR)/$$name -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	    -i $(abspath formal/busy)/$$name.patch || exit 1; \
	done
	@export BUSY_CHECK_DIR=$(abspath formal/busy) BUSY_RTL_DIR=$(abspath $(BUSY_RTL_DIR)); \
	failed=""; \
	for run in $(BUSY_RUNS); do \
	  IFS=: read -r task expected assertion <<< "$$run"; \
	  log=$(BUSY_FORMAL_DIR)/$$task.log; \
	  echo "formal: res_busy $$task, expecting $$expected"; \
	  start=$$(date +%s); \
	  $(SBY) -f -j 1 --prefix $(BUSY_FORMAL_DIR)/busy formal/busy/busy.sby $$task > $$log 2>&1; \
	  status=$$(cut -d' ' -f1 $(BUSY_FORMAL_DIR)/busy_$$task/status 2>/dev/null); \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "formal: res_busy $$task ended $${status:-without a status} in $$seconds s"; \
	  grep -E "summary: .*(returned|reached cover|unreached|failed assertion|successful proof)" $$log | sed 's/^.*summary: */  /'; \
	  if [ "$$status" != "$$expected" ]; then \
	    failed="$$failed $$task"; \
	  elif [ "$$expected" = FAIL ] && ! grep -q "failed assertion busy_check\.$$assertion " $$log; then \
	    failed="$$failed $$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: res_busy check failed:$$failed"; exit 1; fi; \
	echo "formal: res_busy proved while a pair is in flight and until its last result beat is taken," \
	  "every cover reached, mutant 103 and both broken copies failed"
