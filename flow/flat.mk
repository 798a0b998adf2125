# flat timing of the top through every tile instance

FLAT_BUILD ?= build/flat
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/$(TOP).v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/$(TOP).spef
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
FLAT_TILE_COUNT ?= 12

flat_env = DESIGN=$(TOP) TILE=$(TILE) RESULTS=$(FLAT_BUILD) TILE_COUNT=$(FLAT_TILE_COUNT) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF)

.PHONY: flat-timing flat-timing-fault

$(FLAT_BUILD)/flat.md5: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
		$(TOP_SDC) $(TOP_SHIFT_SDC) flow/flat_timing.tcl flow/loop_report.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(FLAT_TILE_COUNT))

# Each session loads one corner and one mode, because with several corners
# loaded the port budgets and reports can mix them.
# Arguments: corner, mode, libraries, constraints.
define flat_session
$(FLAT_BUILD)/$(1)_$(2).rpt: $(FLAT_BUILD)/flat.md5
	@echo "flat timing of $(TOP), $(1) $(2)"
	@$$(flat_env) CORNER=$(1) MODE=$(2) CORNER_LIB_FILES="$(3)" SDC_FILE=$(4) \
	$$(call logged,$$(PNR) flow/flat_timing.tcl,$(FLAT_BUILD)/$(1)_$(2).log)
endef

$(eval $(call flat_session,slow,func,$(SLOW_LIBS),$(TOP_SDC)))
$(eval $(call flat_session,slow,shift,$(SLOW_LIBS),$(TOP_SHIFT_SDC)))
$(eval $(call flat_session,fast,func,$(FAST_LIBS),$(TOP_SDC)))
$(eval $(call flat_session,fast,shift,$(FAST_LIBS),$(TOP_SHIFT_SDC)))

# elimination loop at SS in functional mode
# Negative slack in any instance fails the target. The table stays in
# loop.rpt either way.
$(FLAT_BUILD)/loop.pass: $(FLAT_BUILD)/flat.md5
	@echo "loop report of $(TOP)"
	@rm -f $(FLAT_BUILD)/loop.rpt
	@$(flat_env) CORNER=slow MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(TOP_SDC) \
	LOOP_REPORT=$(FLAT_BUILD)/loop.rpt $(call logged,$(PNR) flow/flat_timing.tcl,$(FLAT_BUILD)/loop.log)
	@touch $@

flat_sessions = $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_BUILD)/$(corner)_$(mode).rpt))

flat-timing: $(flat_sessions) $(FLAT_BUILD)/loop.pass
	@for report in $(flat_sessions); do sed -n 2,4p $$report; done
	@cat $(FLAT_BUILD)/loop.rpt

# bad inputs
# A loop prefix that names no instance, and a tile SPEF cut after its first
# net, must both stop the run with their own message.
FLAT_FAULT := $(FLAT_BUILD)/fault

flat_expect_failure = if $(1) > $(2) 2>&1; then echo "$(2): passed on a bad input"; exit 1; fi; \
	grep -q -- '$(3)' $(2) || { tail -20 $(2); echo "$(2): failed without '$(3)'"; exit 1; }; \
	echo "failed as expected: $$(grep -m1 -o -- '$(3).*' $(2))"

flat-timing-fault: $(FLAT_BUILD)/flat.md5
	@mkdir -p $(FLAT_FAULT)
	@$(call flat_expect_failure,$(flat_env) CORNER=slow MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" \
		SDC_FILE=$(TOP_SDC) LOOP_REPORT=$(FLAT_FAULT)/loop.rpt LOOP_PREFIXES="tile[0].u_tile/ tile[12].u_tile/" \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/prefix.log,tile\[12\].u_tile has no loop path)
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_TILE_SPEF) > $(FLAT_FAULT)/tile_cut.spef
	@$(call flat_expect_failure,$(flat_env) TILE_SPEF=$(FLAT_FAULT)/tile_cut.spef CORNER=slow \
		MODE=func CORNER_LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(TOP_SDC) RESULTS=$(FLAT_FAULT) \
		$(PNR) flow/flat_timing.tcl,$(FLAT_FAULT)/spef.log,drivers with loads but no parasitics: tile\[0\].u_tile)
