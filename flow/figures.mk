# target figures that sign-off does not measure

FIGURES_BUILD ?= build/figures
TILE_SHIFT_SDC := constraints/$(TILE)_shift.sdc

.PHONY: clock-report tile-clock-report

# clock insertion delay and skew
# One session a corner and mode, on the latest checkpoint behind the clock
# tree unless CLOCK_STAGE names one (5_cts, 6_route or 6_final).
CLOCK_STAGE ?=
clock_sessions := slow_func slow_shift fast_func fast_shift

# Arguments: build folder, environment.
define clock_reports
	@set -e; for session in $(clock_sessions); do \
		corner=$${session%_*}; mode=$${session#*_}; \
		echo "clock report of $(1), $$corner $$mode"; \
		$(2) CORNER=$$corner MODE=$$mode CLOCK_STAGE=$(CLOCK_STAGE) REPORT=$(1)/clock_report_$$session.rpt \
		$(call logged,$(PNR) flow/clock_report.tcl,$(1)/clock_report_$$session.log); \
		grep -E "^(clock |overall|all tiles)" $(1)/clock_report_$$session.rpt; \
	done
endef

clock-report:
	$(call clock_reports,$(TOP_BUILD),$(top_env))

tile-clock-report:
	$(call clock_reports,$(TILE_BUILD),$(tile_env) SDC_FUNC=$(TILE_SDC) SDC_SHIFT=$(TILE_SHIFT_SDC))

# own target figures
# SLVT share and clock skew at both levels, and the widest plain channel at
# the top, each against its limit. A miss fails the target unless
# signoff/pending lists its key. The limits may be lowered to see each
# check fail.
FIGURES_STAGE ?= 6_final
SLVT_SHARE_LIMIT ?= 35
CHANNEL_LIMIT ?= 10
FIGURES_TILE_MAX_SKEW ?= $(TILE_CLOCK_SKEW)
FIGURES_TOP_MAX_SKEW ?= $(TOP_CLOCK_SKEW)

figures_env = FIGURES_BUILD=$(FIGURES_BUILD) FIGURES_STAGE=$(FIGURES_STAGE) TILE=$(TILE) \
	SLVT_LIMIT=$(SLVT_SHARE_LIMIT) CHANNEL_LIMIT=$(CHANNEL_LIMIT)

.PHONY: target-figures
target-figures:
	@$(MAKE) --no-print-directory clock-report tile-clock-report CLOCK_STAGE=$(FIGURES_STAGE) > /dev/null
	@mkdir -p $(FIGURES_BUILD)
	@rm -f $(FIGURES_BUILD)/figures_*.rpt $(FIGURES_BUILD)/tile_cells.txt $(FIGURES_BUILD)/target_figures.rpt
	@status=0; \
	for level in tile top; do \
		if [ $$level = tile ]; then \
			env="DESIGN=$(TILE) RESULTS=$(TILE_BUILD) MAX_SKEW=$(FIGURES_TILE_MAX_SKEW)"; \
		else \
			env="DESIGN=$(TOP) RESULTS=$(TOP_BUILD) MAX_SKEW=$(FIGURES_TOP_MAX_SKEW)"; \
		fi; \
		env LEVEL=$$level $$env $(figures_env) $(PNR) flow/target_figures.tcl \
			> $(FIGURES_BUILD)/figures_$$level.log 2>&1 || status=1; \
		if [ ! -f $(FIGURES_BUILD)/figures_$$level.rpt ]; then tail -20 $(FIGURES_BUILD)/figures_$$level.log; fi; \
	done; \
	{ echo "target figures of $(TILE_BUILD) and $(TOP_BUILD), $(FIGURES_STAGE)"; \
		cat $(FIGURES_BUILD)/figures_tile.rpt $(FIGURES_BUILD)/figures_top.rpt 2>/dev/null; } \
		> $(FIGURES_BUILD)/target_figures.rpt; \
	cat $(FIGURES_BUILD)/target_figures.rpt; \
	grep -h "^Error\|^\[ERROR" $(FIGURES_BUILD)/figures_*.log || true; \
	exit $$status
