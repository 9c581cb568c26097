# Benches at two fit contexts

CONTEXTS2_VALUE := 2
CONTEXTS2_DIR := $(BUILD)/contexts2
CONTEXTS2_PKG := $(CONTEXTS2_DIR)/rtl/vtx_pkg.sv
CONTEXTS2_ROM := $(CONTEXTS2_DIR)/rtl/vtx_ucode_rom.sv
CONTEXTS2_TILE_TESTS ?= $(TILE_TESTS)
CONTEXTS2_TOP_TESTS ?= $(TOP_TESTS)

# The copies take the place of the package and the ROM in the file lists.
contexts2_sources = $(patsubst rtl/vtx_pkg.sv,$(CONTEXTS2_PKG),$(filter-out rtl/tile/vtx_ucode_rom.sv,$(1))) \
  $(CONTEXTS2_ROM)
CONTEXTS2_TILE_RTL = $(call contexts2_sources,$(TILE_RTL))
CONTEXTS2_TOP_RTL = $(call contexts2_sources,$(TOP_RTL))

.PHONY: sim-contexts2 sim-contexts2-tile sim-contexts2-top

# Run each test, then fail if any log lacks BENCH PASS or holds BENCH FAIL.
# Arguments: name, simulator command, sources, tests, clock period, log folder
define contexts2_run
@mkdir -p $(6)
@failed=""; \
for test in $(4); do \
  log=$(6)/$$test.log; \
  echo "$(1): +test=$$test"; \
  start=$$(date +%s); \
  $(2) $(3) +test=$$test +period_ns=$(5) > $$log 2>&1; \
  status=$$?; \
  grep -E '^(FIGURE|BENCH|ERROR|\[.*\] ERROR)' $$log; \
  echo "$(1): $$test took $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
    failed="$$failed $$test"; \
  fi; \
done; \
if [ -n "$$failed" ]; then echo "$(1): failed:$$failed (logs in $(6))"; exit 1; fi; \
echo "$(1): all $(words $(4)) tests passed at FIT_CONTEXTS = $(CONTEXTS2_VALUE)"
endef

sim-contexts2: sim-contexts2-tile sim-contexts2-top

# copy the package with the other context count
$(CONTEXTS2_PKG): rtl/vtx_pkg.sv tb/contexts.mk
	@mkdir -p $(dir $@)
	@echo "sim-contexts2: writing $@"
	@{ echo "// Written by tb/contexts.mk from rtl/vtx_pkg.sv with FIT_CONTEXTS = $(CONTEXTS2_VALUE). Do not edit."; \
	  sed -E 's/^( *parameter int FIT_CONTEXTS = )[0-9]+;/\1$(CONTEXTS2_VALUE);/' $<; } > $@.tmp
	@grep -qE '^ *parameter int FIT_CONTEXTS = $(CONTEXTS2_VALUE);' $@.tmp || \
	  { echo "sim-contexts2: no FIT_CONTEXTS line to change in $<"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# schedule the ROM for that count alone
$(CONTEXTS2_ROM): $(CONTEXTS2_PKG) model/schedule.py model/fit.py model/fp32.py
	@mkdir -p $(dir $@)
	@echo "sim-contexts2: writing $@"
	$(PYTHON) model/schedule.py --emit --contexts $(CONTEXTS2_VALUE) --package $(CONTEXTS2_PKG) \
	  --check-pairs 50 --rom $@.tmp
	@mv $@.tmp $@

# run the tile bench on the copies
sim-contexts2-tile: $(CONTEXTS2_PKG) $(CONTEXTS2_ROM)
	$(call contexts2_run,sim-contexts2-tile,$(SIM_TILE_CMD),$(CONTEXTS2_TILE_RTL) $(TILE_CHECK) tb/vtx_tile_tb.sv,$(CONTEXTS2_TILE_TESTS),$(TILE_PERIOD_NS),$(CONTEXTS2_DIR)/tile)

# run the top bench on the copies
sim-contexts2-top: $(CONTEXTS2_PKG) $(CONTEXTS2_ROM)
	$(call contexts2_run,sim-contexts2-top,$(SIM_TOP_CMD),$(CONTEXTS2_TOP_RTL) $(TOP_BENCH),$(CONTEXTS2_TOP_TESTS),$(TOP_PERIOD_NS),$(CONTEXTS2_DIR)/top)
