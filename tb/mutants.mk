# mutant proofs
# Each patch in tests/cases/mutants is applied to a copy of the RTL, and the
# copy is proven equal to the RTL at the ports, or shown to differ where the
# patch is a real inversion that the proof must find.
MUTANT_BUILD := build/mutant_proof
MUTANT_CASES := tests/cases/mutants
MUTANT_TIMEOUT := 600
MUTANT_RTL ?= rtl

# The modules that a mutant does not touch are cut out of both copies alike.
# Their outputs become shared free inputs, so a proof holds for any behaviour
# of theirs, and their inputs are compared like ports.
MUTANT_TILE_CUT := ecf_region_store ecf_seed_finder ecf_pick_mask
MUTANT_TOP_CUT := ecf_tile ecf_input_stage ecf_stream_pipe ecf_merge ecf_crossing ecf_config

# sign-off survivors, by level, and the inversions that must show
MUTANT_TILE_EQUAL := tile_sum_cluster_error tile_sum_cluster_valid
MUTANT_TOP_EQUAL := top_word_pipe1_error top_lock_lost_sync
MUTANT_TILE_DIFFERENT := tile_format_cluster_error
MUTANT_TOP_DIFFERENT := top_error_reference

mutant_env.tile = TOP=$(TILE) SOURCES="$(notdir $(TILE_RTL))" CUT="$(MUTANT_TILE_CUT)" CLOCKS=1
mutant_env.top = TOP=$(TOP) SOURCES="$(notdir $(TILE_RTL) $(TOP_RTL))" CUT="$(MUTANT_TOP_CUT)" CLOCKS=2 \
	WRAPPER=$(CURDIR)/tb/mutants/ecf_top_reset.sv WRAPPER_TOP=ecf_top_reset

# Signal correspondence first merges the registers that the two copies share,
# then property-directed reachability proves the miter's output constant.
MUTANT_PROVER = yosys-abc -c 'read_aiger miter.aig; fold; strash; print_stats; &get; &scorr; &put; print_stats; pdr'

# $(call mutant_proof,case,level,equal or different)
define mutant_proof
	@rm -rf $(MUTANT_BUILD)/$(1)
	@mkdir -p $(MUTANT_BUILD)/$(1)/original $(MUTANT_BUILD)/$(1)/mutant
	@cp -r $(MUTANT_RTL) $(MUTANT_BUILD)/$(1)/original/
	@cp -r $(MUTANT_RTL) $(MUTANT_BUILD)/$(1)/mutant/
	@patch -s -p1 -d $(MUTANT_BUILD)/$(1)/mutant < $(MUTANT_CASES)/$(1).patch
	@cd $(MUTANT_BUILD)/$(1) && $(mutant_env.$(2)) ORIGINAL=original/rtl MUTANT=mutant/rtl \
		CELL_BOXES=$(CURDIR)/tb/mutants/cells.v AIGER=miter.aig \
		yosys -q -l miter.log -c $(CURDIR)/tb/mutants/miter.tcl > /dev/null 2>&1 \
		|| { tail -20 miter.log; echo "mutant proof: $(1): FAIL, no miter, log in $(MUTANT_BUILD)/$(1)/miter.log"; exit 1; }
	@cd $(MUTANT_BUILD)/$(1) && timeout $(MUTANT_TIMEOUT) $(MUTANT_PROVER) > prove.log 2>&1 \
		|| { tail -5 prove.log; echo "mutant proof: $(1): FAIL, the prover stopped, log in $(MUTANT_BUILD)/$(1)/prove.log"; exit 1; }
	@if [ $(3) = equal ]; then \
		grep -q '^Property proved' $(MUTANT_BUILD)/$(1)/prove.log \
			|| { tail -5 $(MUTANT_BUILD)/$(1)/prove.log; echo "mutant proof: $(1): FAIL, not proven equal"; exit 1; }; \
		echo "mutant proof: $(1): equal at the ports ($$(grep -o '[0-9]* clauses' $(MUTANT_BUILD)/$(1)/prove.log | head -1) in the invariant)"; \
	else \
		grep -q 'was asserted in frame' $(MUTANT_BUILD)/$(1)/prove.log \
			|| { tail -5 $(MUTANT_BUILD)/$(1)/prove.log; echo "mutant proof: $(1): FAIL, the inversion was not found"; exit 1; }; \
		echo "mutant proof: $(1): differs at the ports from step $$(grep -o 'asserted in frame [0-9]*' $(MUTANT_BUILD)/$(1)/prove.log | grep -o '[0-9]*$$'), as it must"; \
	fi
endef

define mutant_target
mutant-proof-$(1):
	$$(call mutant_proof,$(1),$(2),$(3))
endef

$(foreach case,$(MUTANT_TILE_EQUAL),$(eval $(call mutant_target,$(case),tile,equal)))
$(foreach case,$(MUTANT_TOP_EQUAL),$(eval $(call mutant_target,$(case),top,equal)))
$(foreach case,$(MUTANT_TILE_DIFFERENT),$(eval $(call mutant_target,$(case),tile,different)))
$(foreach case,$(MUTANT_TOP_DIFFERENT),$(eval $(call mutant_target,$(case),top,different)))

MUTANT_TARGETS := $(addprefix mutant-proof-,$(MUTANT_TILE_EQUAL) $(MUTANT_TOP_EQUAL) \
	$(MUTANT_TILE_DIFFERENT) $(MUTANT_TOP_DIFFERENT))

.PHONY: mutant-proof $(MUTANT_TARGETS)

mutant-proof: $(MUTANT_TARGETS)
	@echo "mutant proof: PASS"
