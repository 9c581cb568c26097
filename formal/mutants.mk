# Proofs of the surviving mutants

# Each proof applies its mutation to a copy of the RTL in the build folder and runs twice: on
# the mutant, which must pass, and on a bad mutation that changes an output, which must fail.
# The proofs take minutes and stay out of the continuous integration.
MUTANT_SOURCES := formal/mutants
MUTANT_DIR = $(BUILD)/formal
MUTANT_THREADS := 2
MUTANT_PROOFS := vtx_tile_22 coulee_vtx_eco_28 coulee_vtx_eco_93 coulee_vtx_eco_98

.PHONY: prove-mutants $(addprefix prove-,$(MUTANT_PROOFS))
prove-mutants: $(addprefix prove-,$(MUTANT_PROOFS))
	@echo "mutants: every proof gave its expected verdict"

# Pin the threads of synthesis and of the equivalence checker
$(addprefix prove-,$(MUTANT_PROOFS)): override THREADS = $(MUTANT_THREADS)

# Copy one RTL file and apply a mutation to the copy
# $(1) root of the sources, $(2) file below it, $(3) patch, $(4) root of the copy
define apply_mutation
	@echo "mutants: applying $(3) to $(1)/$(2)"
	@mkdir -p $(dir $(4)/$(2))
	@cp $(1)/$(2) $(4)/$(2)
	@patch -d $(4) -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(abspath $(3))
endef

# Tile mutant 22, bit 17 of the ROM words above pc 511
# The property check reads the mutated ROM under the name vtx_ucode_rom_mutated beside the
# original. Each task of the SBY file expects its verdict, so that it exits 0 only on a proof
# of the mutant and on a failure of each bad input. A time-out or an unknown result exits
# otherwise.
TILE_22_DIR = $(MUTANT_DIR)/vtx_tile_22
TILE_22_ROM := rtl/tile/vtx_ucode_rom.sv
prove-vtx_tile_22:
	@rm -rf $(TILE_22_DIR) && mkdir -p $(TILE_22_DIR)
	@cp rtl/vtx_pkg.sv $(TILE_22_ROM) rtl/tile/vtx_sequencer.sv $(MUTANT_SOURCES)/vtx_tile_22.sby \
	  $(MUTANT_SOURCES)/vtx_tile_22_check.sv $(TILE_22_DIR)/
	$(call apply_mutation,.,$(TILE_22_ROM),$(MUTANT_SOURCES)/vtx_tile_22.patch,$(TILE_22_DIR)/mutated)
	$(call apply_mutation,.,$(TILE_22_ROM),$(MUTANT_SOURCES)/vtx_tile_22_bad.patch,$(TILE_22_DIR)/bad)
	@for variant in mutated bad; do \
	  sed -e 's/^module vtx_ucode_rom (/module vtx_ucode_rom_mutated (/' $(TILE_22_DIR)/$$variant/$(TILE_22_ROM) \
	    > $(TILE_22_DIR)/$$variant/vtx_ucode_rom_mutated.sv; \
	done
	@cd $(TILE_22_DIR) && for task in prove bad_rom bad_reset; do \
	  expected=PASS; \
	  if [ $$task != prove ]; then expected=FAIL; fi; \
	  echo "mutants: vtx_tile_22 task $$task, expecting $$expected"; \
	  start=$$(date +%s); \
	  sby -j 1 -f vtx_tile_22.sby $$task > $$task.log 2>&1; \
	  status=$$?; \
	  verdict=$$(cat vtx_tile_22_$$task/status 2>/dev/null | cut -d' ' -f1); \
	  echo "mutants: vtx_tile_22 task $$task ended $${verdict:-without a verdict} (exit $$status) after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != $$expected ]; then \
	    tail -5 $$task.log; \
	    echo "mutants: vtx_tile_22 task $$task did not give $$expected"; \
	    exit 1; \
	  fi; \
	done

# Equivalence of a mutated module with its original
# The mutant must be proved equal (exit 0) and the bad mutation must be found unequal (exit 1).
# Any other exit, such as 2 for no answer within the budget, fails the proof.
# $(1) proof, $(2) module, $(3) reset port, $(4) reset cycles, $(5) root of the sources,
# $(6) file of the module, $(7) file of a module kept as a box
define prove_equivalence
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	$(call equivalence_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),mutated,$(MUTANT_SOURCES)/$(1).patch,0)
	$(call equivalence_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),bad,$(MUTANT_SOURCES)/$(1)_bad.patch,1)
endef

# $(8) variant, $(9) patch, $(10) expected exit
define equivalence_run
	$(call apply_mutation,$(5),$(6),$(9),$(MUTANT_DIR)/$(1)/$(8)/src)
	@echo "mutants: $(1) $(8), synthesis of $(2)"
	@DESIGN=$(2) SYNTH_OUT=$(MUTANT_DIR)/$(1)/$(8)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  RTL_FILES='$(5)/rtl/vtx_pkg.sv $(7) $(MUTANT_DIR)/$(1)/$(8)/src/$(6)' \
	  SYNTH_BLACKBOXES=$(if $(7),$(basename $(notdir $(7))),none) SYNTH_SDC=$(MUTANT_SOURCES)/clock.sdc \
	  SYNTH_SDC_DIR=$(MUTANT_SOURCES) $(SYNTH_RUN) > $(MUTANT_DIR)/$(1)/$(8)/synth.log 2>&1 \
	  || { tail -5 $(MUTANT_DIR)/$(1)/$(8)/synth.log; echo "mutants: $(1) $(8), synthesis failed"; exit 1; }
	@status=0; \
	DESIGN=$(2) RESET_PORT=$(3) RESET_CYCLES=$(4) PROOF_DIR=$(MUTANT_DIR)/$(1)/$(8) SYNTH_LIBS='$(SS_LIBS)' \
	  REFERENCE_FILES='$(5)/rtl/vtx_pkg.sv $(7) $(5)/$(6)' SYNTH_BLACKBOXES=$(if $(7),$(basename $(notdir $(7))),none) \
	  THREADS=$(MUTANT_THREADS) tools/equiv.mutant.sh || status=$$?; \
	if [ $$status -ne $(10) ]; then \
	  echo "mutants: $(1) $(8) ended with exit $$status, expected $(10)"; \
	  exit 1; \
	fi; \
	echo "mutants: $(1) $(8) ended with exit $$status as expected"
endef

# Top mutant 28, first_beat from beat select copy 1
prove-coulee_vtx_eco_28:
	$(call prove_equivalence,coulee_vtx_eco_28,vtx_feeder,core_rst,1,.,rtl/top/vtx_feeder.sv,)

# Top mutant 93, stage_low_greater_equal loads 1 without a pop
# The mutation applies to the copy of release 1.1, where the ECO added the flops offered and
# refused without a reset. Hold the reset for two cycles, so that refused is loaded from the
# reset value of trk_tready, because with one cycle the checker found no relation within its
# budget. The engine holds core_rst for far longer.
prove-coulee_vtx_eco_93: $(ECO_SRC)/applied
	$(call prove_equivalence,coulee_vtx_eco_93,vtx_track_input,core_rst,2,$(ECO_SRC),rtl/top/vtx_track_input.sv,)

# Top mutant 98, kill_decode left out of issue_end
# The microcode ROM is a box in both designs, so the proof holds for any program.
prove-coulee_vtx_eco_98:
	$(call prove_equivalence,coulee_vtx_eco_98,vtx_sequencer,reset,1,.,rtl/tile/vtx_sequencer.sv,rtl/tile/vtx_ucode_rom.sv)
