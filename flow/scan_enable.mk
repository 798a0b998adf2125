# scan_en trees of both levels, and flat through every tile instance

SCAN_ENABLE_BUILD ?= build/scan_enable
SCAN_ENABLE_TESTER := constraints/scan_enable_tester.sdc

scan_enable_sessions = $(foreach level,tile top flat,$(foreach corner,slow fast,$(SCAN_ENABLE_BUILD)/$(level)_$(corner).rpt))

# Arguments: level, corner, libraries, further settings.
scan_enable_env = LEVEL=$(1) CORNER=$(2) CORNER_LIB_FILES="$(3)" TESTER_SDC=$(SCAN_ENABLE_TESTER) $(4)
scan_enable_tile = DESIGN=$(TILE) TILE=$(TILE) DB=$(TILE_BUILD)/6_final.odb SPEF=$(TILE_BUILD)/6_final.spef \
	SDC_FILE=constraints/$(TILE)_shift.sdc PNR_HOOK=$(PNR_HOOK)
scan_enable_top = DESIGN=$(TOP) TILE=$(TILE) DB=$(TOP_BUILD)/6_final.odb SPEF=$(TOP_BUILD)/6_final.spef \
	SDC_FILE=$(TOP_SHIFT_SDC) PNR_HOOK=$(TOP_PNR_HOOK)
scan_enable_flat = $(call flat_env,$(1)) MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) RESULTS=$(SCAN_ENABLE_BUILD)/flat_$(1)
scan_enable_inputs = flow/scan_enable_report.tcl flow/strips.tcl $(SCAN_ENABLE_TESTER)

define scan_enable_session
$(SCAN_ENABLE_BUILD)/$(1)_$(2).rpt: $(4) $(scan_enable_inputs)
	@echo "scan_en tree of the $(1), $(2)"
	@mkdir -p $(SCAN_ENABLE_BUILD)/flat_$(2)
	@$$(call scan_enable_env,$(1),$(2),$(3),$(5) REPORT=$$@.new) \
	$$(call logged,$$(PNR) flow/scan_enable_report.tcl,$(SCAN_ENABLE_BUILD)/$(1)_$(2).log)
	@mv $$@.new $$@
endef

$(eval $(call scan_enable_session,tile,slow,$(SLOW_LIBS),$(TILE_BUILD)/6_final.odb,$(scan_enable_tile)))
$(eval $(call scan_enable_session,tile,fast,$(FAST_LIBS),$(TILE_BUILD)/6_final.odb,$(scan_enable_tile)))
$(eval $(call scan_enable_session,top,slow,$(TOP_SLOW_LIBS),$(TOP_BUILD)/6_final.odb,$(scan_enable_top)))
$(eval $(call scan_enable_session,top,fast,$(TOP_FAST_LIBS),$(TOP_BUILD)/6_final.odb,$(scan_enable_top)))
$(eval $(call scan_enable_session,flat,slow,$(SLOW_LIBS),$(FLAT_BUILD)/flat.md5,$(call scan_enable_flat,slow)))
$(eval $(call scan_enable_session,flat,fast,$(FAST_LIBS),$(FLAT_BUILD)/flat.md5,$(call scan_enable_flat,fast)))

.PHONY: scan-enable-report scan-enable-report-broken-check

scan-enable-report: $(scan_enable_sessions)
	@for report in $(scan_enable_sessions); do cat $$report; echo; done

# bad inputs
# A tester that changes scan_en just before the clock edge must fail setup
# at SS, one that changes it at the edge must fail hold at FF, and a leaf
# loaded past its slew limit must fail the limit check.
SCAN_ENABLE_FAULT := $(SCAN_ENABLE_BUILD)/fault

scan_enable_expect_failure = if $(1) > $(2) 2>&1; then echo "$(2): passed on a bad input"; exit 1; fi; \
	grep -q -- '$(3)' $(2) || { tail -20 $(2); echo "$(2): failed without '$(3)'"; exit 1; }; \
	echo "failed as expected: $$(grep -m1 -o -- '$(3).*' $(2))"

scan-enable-report-broken-check: $(TILE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb $(scan_enable_inputs)
	@mkdir -p $(SCAN_ENABLE_FAULT)
	@$(call scan_enable_expect_failure,$(call scan_enable_env,tile,slow,$(SLOW_LIBS),$(scan_enable_tile) \
		REPORT=$(SCAN_ENABLE_FAULT)/late.rpt) EXTRA_SDC=tests/cases/scan_enable_late_tester.sdc \
		$(PNR) flow/scan_enable_report.tcl,$(SCAN_ENABLE_FAULT)/late.log,FAIL flops SDFH/SE setup slack)
	@$(call scan_enable_expect_failure,$(call scan_enable_env,top,fast,$(TOP_FAST_LIBS),$(scan_enable_top) \
		REPORT=$(SCAN_ENABLE_FAULT)/edge.rpt) EXTRA_SDC=tests/cases/scan_enable_tester_at_edge.sdc \
		$(PNR) flow/scan_enable_report.tcl,$(SCAN_ENABLE_FAULT)/edge.log,hold slack -)
	@$(call scan_enable_expect_failure,$(call scan_enable_env,top,slow,$(TOP_SLOW_LIBS),$(scan_enable_top) \
		REPORT=$(SCAN_ENABLE_FAULT)/load.rpt) EXTRA_SDC=tests/cases/scan_enable_leaf_load.sdc \
		$(PNR) flow/scan_enable_report.tcl,$(SCAN_ENABLE_FAULT)/load.log,over its slew limit)
