# flat timing of the top through every tile instance

FLAT_BUILD ?= build/flat
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/$(TOP).v
FLAT_TOP_DEF ?= $(TOP_BUILD)/6_final.def
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
FLAT_TILE_DEF ?= $(TILE_BUILD)/6_final.def
FLAT_TILE_COUNT ?= 12

# RC corners
# Each timing corner reads parasitics of its own RC corner. The kit's rules
# file holds one model (index 0), so both take it, as sign-off does.
FLAT_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FLAT_RC_MODEL_slow := 0
FLAT_RC_MODEL_fast := 0

# parasitics: $(call flat_spef,level,corner)
flat_spef = $(FLAT_BUILD)/$(1)_$(2).spef
flat_spefs = $(foreach corner,slow fast,$(call flat_spef,$(TOP),$(corner)) $(call flat_spef,$(TILE),$(corner)))

# Each level is extracted from its final DEF with OpenROAD's extractor, as
# sign-off extracts it. The router's own extractor leaves out the via
# resistance, and gave the tile 10% more capacitance than sign-off's.
EXTRACT = openroad -threads $(THREADS) -no_splash -no_init -exit

# The top's hand-off netlist renames any net that bears a port's name without
# being that port's net, and the DEF keeps the old name. Such a net would
# reach the timing sessions without parasitics, which they refuse.
# Arguments: level, corner, DEF, LEF files.
define flat_extraction
$(call flat_spef,$(1),$(2)): $(3) $(FLAT_RC_RULES) flow/extract_corner.tcl
	@echo "parasitics of $(1) at the $(2) RC corner"
	@mkdir -p $(FLAT_BUILD)
	@LEF_FILES="$(4)" DEF_FILE=$(3) RC_CORNER=$(2) RC_MODEL=$(FLAT_RC_MODEL_$(2)) \
	RC_RULES=$(FLAT_RC_RULES) SPEF=$$@ $$(call logged,$$(EXTRACT) flow/extract_corner.tcl,$(FLAT_BUILD)/$(1)_$(2)_extract.log)
endef

$(foreach corner,slow fast,$(eval $(call flat_extraction,$(TOP),$(corner),$(FLAT_TOP_DEF),$(TOP_LEFS))))
$(foreach corner,slow fast,$(eval $(call flat_extraction,$(TILE),$(corner),$(FLAT_TILE_DEF),$(LEF_FILES))))

# settings of a session at one corner: $(call flat_env,corner)
flat_env = DESIGN=$(TOP) TILE=$(TILE) RESULTS=$(FLAT_BUILD) TILE_COUNT=$(FLAT_TILE_COUNT) CORNER=$(1) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_spef,$(TOP),$(1)) \
	TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(call flat_spef,$(TILE),$(1))

.PHONY: flat-timing flat-timing-fault flat-parasitics loop-report

flat-parasitics: $(flat_spefs)

$(FLAT_BUILD)/flat.md5: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(flat_spefs) \
		$(TOP_SDC) $(TOP_SHIFT_SDC) flow/flat_timing.tcl flow/loop_report.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(FLAT_TILE_COUNT))

# Each session loads one corner and one mode, because with several corners
# loaded the port budgets and reports can mix them.
# Arguments: corner, mode, libraries, constraints.
define flat_session
$(FLAT_BUILD)/$(1)_$(2).rpt: $(FLAT_BUILD)/flat.md5
	@echo "flat timing of $(TOP), $(1) $(2)"
	@$$(call flat_env,$(1)) MODE=$(2) CORNER_LIB_FILES="$(3)" SDC_FILE=$(4) \
	$$(call logged,$$(PNR) flow/flat_timing.tcl,$(FLAT_BUILD)/$(1)_$(2).log)
endef

$(eval $(call flat_session,slow,func,$(SLOW_LIBS),$(TOP_SDC)))
$(eval $(call flat_session,slow,shift,$(SLOW_LIBS),$(TOP_SHIFT_SDC)))
$(eval $(call flat_session,fast,func,$(FAST_LIBS),$(TOP_SDC)))
$(eval $(call flat_session,fast,shift,$(FAST_LIBS),$(TOP_SHIFT_SDC)))

# elimination loop at SS in functional mode
# Negative slack in any instance fails the target. The table stays in
# loop.rpt either way, under the line that names its parasitics.
$(FLAT_BUILD)/loop.pass: $(FLAT_BUILD)/flat.md5
	@echo "loop report of $(TOP)"
	@rm -f $(FLAT_BUILD)/loop.rpt
	@$(call flat_env,slow) MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(TOP_SDC) \
	LOOP_REPORT=$(FLAT_BUILD)/loop.rpt $(call logged,$(PNR) flow/flat_timing.tcl,$(FLAT_BUILD)/loop.log)
	@touch $@

loop-report: $(FLAT_BUILD)/loop.pass
	@cat $(FLAT_BUILD)/loop.rpt

flat_sessions = $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_BUILD)/$(corner)_$(mode).rpt))

flat-timing: $(flat_sessions) $(FLAT_BUILD)/loop.pass
	@for report in $(flat_sessions); do sed -n 2,4p $$report; done
	@cat $(FLAT_BUILD)/loop.rpt

# bad inputs
# A loop prefix that names no instance, a tile SPEF cut after its first net,
# a tile SPEF of the fast corner in a slow session, constraints without the
# chain inputs' false path, constraints with a false path from a crystal
# pin, and constraints whose core clock uncertainty eats the setup or the
# hold slack must each stop the run with its own message.
FLAT_FAULT_SETUP_UNCERTAINTY := 400
FLAT_FAULT_HOLD_UNCERTAINTY := 150
FLAT_FAULT := $(FLAT_BUILD)/fault

flat_expect_failure = if $(1) > $(2) 2>&1; then echo "$(2): passed on a bad input"; exit 1; fi; \
	grep -q -- '$(3)' $(2) || { tail -20 $(2); echo "$(2): failed without '$(3)'"; exit 1; }; \
	echo "failed as expected: $$(grep -m1 -o -- '$(3).*' $(2))"

flat-timing-fault: $(FLAT_BUILD)/flat.md5
	@mkdir -p $(FLAT_FAULT)
	@$(call flat_expect_failure,$(call flat_env,slow) MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" \
		SDC_FILE=$(TOP_SDC) LOOP_REPORT=$(FLAT_FAULT)/loop.rpt LOOP_PREFIXES="tile[0].u_tile/ tile[12].u_tile/" \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/prefix.log,tile\[12\].u_tile has no loop path)
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(call flat_spef,$(TILE),slow) > $(FLAT_FAULT)/tile_cut.spef
	@cp $(call flat_spef,$(TILE),slow).source $(FLAT_FAULT)/tile_cut.spef.source
	@$(call flat_expect_failure,$(call flat_env,slow) TILE_SPEF=$(FLAT_FAULT)/tile_cut.spef \
		MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(TOP_SDC) RESULTS=$(FLAT_FAULT) \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/spef.log,drivers with loads but no parasitics: tile\[0\].u_tile)
	@$(call flat_expect_failure,$(call flat_env,slow) TILE_SPEF=$(call flat_spef,$(TILE),fast) \
		MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(TOP_SDC) RESULTS=$(FLAT_FAULT) \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/corner.log,was extracted for the fast RC corner)
	@grep -v '^set_false_path -from \[get_ports scan_in\*\]$$' $(TOP_SDC) > $(FLAT_FAULT)/chain_timed.sdc
	@! cmp -s $(TOP_SDC) $(FLAT_FAULT)/chain_timed.sdc || { echo "$(TOP_SDC) has no false path from the chain inputs"; exit 1; }
	@$(call flat_expect_failure,$(call flat_env,slow) MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" \
		SDC_FILE=$(FLAT_FAULT)/chain_timed.sdc RESULTS=$(FLAT_FAULT) \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/chain_timed.log,chain inputs head no unconstrained)
	@{ cat $(TOP_SDC); echo 'set_false_path -from [get_ports {xtal_data[0]}]'; } > $(FLAT_FAULT)/crystal_false.sdc
	@$(call flat_expect_failure,$(call flat_env,slow) MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" \
		SDC_FILE=$(FLAT_FAULT)/crystal_false.sdc RESULTS=$(FLAT_FAULT) \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/crystal_false.log,unconstrained endpoints at slow func are not allowed)
	@{ cat $(TOP_SDC); echo 'set_clock_uncertainty -setup $(FLAT_FAULT_SETUP_UNCERTAINTY) [get_clocks clk]'; } \
		> $(FLAT_FAULT)/setup_short.sdc
	@$(call flat_expect_failure,$(call flat_env,slow) MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" \
		SDC_FILE=$(FLAT_FAULT)/setup_short.sdc RESULTS=$(FLAT_FAULT) \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/setup_short.log,timing not met at slow func: setup slack -)
	@{ cat $(TOP_SDC); echo 'set_clock_uncertainty -hold $(FLAT_FAULT_HOLD_UNCERTAINTY) [get_clocks clk]'; } \
		> $(FLAT_FAULT)/hold_short.sdc
	@$(call flat_expect_failure,$(call flat_env,fast) MODE=func CORNER_LIB_FILES="$(FAST_LIBS)" \
		SDC_FILE=$(FLAT_FAULT)/hold_short.sdc RESULTS=$(FLAT_FAULT) \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/hold_short.log,timing not met at fast func: hold slack -)
