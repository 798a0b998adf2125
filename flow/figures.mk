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

# hold cells
# The cells that hold repair left at each level, by the pin that their chain
# feeds, with their power from sign-off's instance table where it is found.
SIGNOFF_BUILD ?= build/signoff
HOLD_CELLS_STAGE ?= 6_final
HOLD_CELLS_TILE_POWER ?= $(SIGNOFF_BUILD)/$(TILE)/power/instances.tsv
HOLD_CELLS_TOP_POWER ?= $(SIGNOFF_BUILD)/$(TOP)/power/instances.tsv

# Arguments: level, design, database, power table.
define hold_cells_report
	@LEVEL=$(2) DATABASE=$(3) POWER_REPORT=$(4) REPORT=$(FIGURES_BUILD)/hold_cells_$(1).rpt \
	$(call logged,$(PNR) flow/hold_cells.tcl,$(FIGURES_BUILD)/hold_cells_$(1).log)
	@sed -n '1,7p' $(FIGURES_BUILD)/hold_cells_$(1).rpt
endef

.PHONY: hold-cells hold-cells-fault
hold-cells:
	@mkdir -p $(FIGURES_BUILD)
	$(call hold_cells_report,tile,$(TILE),$(TILE_BUILD)/$(HOLD_CELLS_STAGE).odb,$(HOLD_CELLS_TILE_POWER))
	$(call hold_cells_report,top,$(TOP),$(TOP_BUILD)/$(HOLD_CELLS_STAGE).odb,$(HOLD_CELLS_TOP_POWER))

# bad inputs
# A missing database, the tile's power grid database from before any
# repair, a power table of another layout, and copies of the tile with a
# chain that drives nothing or a scan enable pin must each stop the run.
HOLD_CELLS_FAULT := $(FIGURES_BUILD)/hold_cells_fault

hold-cells-fault:
	@mkdir -p $(HOLD_CELLS_FAULT)
	@$(call flat_expect_failure,LEVEL=$(TILE) DATABASE=$(HOLD_CELLS_FAULT)/missing.odb \
		REPORT=$(HOLD_CELLS_FAULT)/missing.rpt $(PNR) flow/hold_cells.tcl,$(HOLD_CELLS_FAULT)/missing.log,no database at)
	@$(call flat_expect_failure,LEVEL=$(TILE) DATABASE=$(TILE_BUILD)/3_pdn.odb \
		REPORT=$(HOLD_CELLS_FAULT)/unrepaired.rpt $(PNR) flow/hold_cells.tcl,$(HOLD_CELLS_FAULT)/unrepaired.log,no hold<N> or chain_delay_<N> cell)
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nspare_0\tBUFx4_ASAP7_75t_R\t0\t0\t0\t0\n' \
		> $(HOLD_CELLS_FAULT)/power.tsv
	@$(call flat_expect_failure,LEVEL=$(TILE) DATABASE=$(TILE_BUILD)/$(HOLD_CELLS_STAGE).odb \
		POWER_REPORT=$(HOLD_CELLS_FAULT)/power.tsv REPORT=$(HOLD_CELLS_FAULT)/power.rpt $(PNR) flow/hold_cells.tcl,$(HOLD_CELLS_FAULT)/power.log,which belongs to another layout)
	@DATABASE=$(TILE_BUILD)/$(HOLD_CELLS_STAGE).odb FAULT=$(HOLD_CELLS_FAULT) \
		$(call logged,$(PNR) flow/hold_cells_fault.tcl,$(HOLD_CELLS_FAULT)/copies.log)
	@$(call flat_expect_failure,LEVEL=$(TILE) DATABASE=$(HOLD_CELLS_FAULT)/open_chain.odb \
		REPORT=$(HOLD_CELLS_FAULT)/open_chain.rpt $(PNR) flow/hold_cells.tcl,$(HOLD_CELLS_FAULT)/open_chain.log,ends nowhere)
	@$(call flat_expect_failure,LEVEL=$(TILE) DATABASE=$(HOLD_CELLS_FAULT)/enable_chain.odb \
		REPORT=$(HOLD_CELLS_FAULT)/enable_chain.rpt $(PNR) flow/hold_cells.tcl,$(HOLD_CELLS_FAULT)/enable_chain.log,unknown pin kind)

# fill of the top's strips at any stage, with repeaters and hold cells
STRIP_FILL_STAGE ?= 6_final
.PHONY: strip-fill
strip-fill:
	@mkdir -p $(FIGURES_BUILD)
	@RESULTS=$(TOP_BUILD) STRIP_FILL_STAGE=$(STRIP_FILL_STAGE) \
		STRIP_FILL_REPORT=$(FIGURES_BUILD)/strip_fill_top_$(STRIP_FILL_STAGE).rpt \
		$(call logged,$(PNR) flow/strip_fill.tcl,$(FIGURES_BUILD)/strip_fill_top_$(STRIP_FILL_STAGE).log)
	@cat $(FIGURES_BUILD)/strip_fill_top_$(STRIP_FILL_STAGE).rpt
