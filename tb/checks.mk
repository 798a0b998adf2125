SCAN_SIM_BUILD := build/scan_sim
XPROP_BUILD := build/xprop
CHECK_TIMEOUT := 600

# cell models
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
SEQUENTIAL_MODELS := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Runs a check and judges it by its log. With pass it must exit 0 and print
# its PASS line. With fail it must exit non-zero and print its FAIL line, so a
# crash or a time-out of a broken input is not taken for the failure.
# $(call judged,command,log,name,pass or fail)
define judged
	@if [ $(4) = pass ]; then \
		timeout $(CHECK_TIMEOUT) $(1) > $(2) 2>&1 && grep -q '^$(3): PASS' $(2) \
			|| { tail -20 $(2); echo "$(3): FAIL, log in $(2)"; exit 1; }; \
		grep '^$(3): PASS' $(2); \
	else \
		if timeout $(CHECK_TIMEOUT) $(1) > $(2) 2>&1; then \
			tail -5 $(2); echo "$(3): FAIL, the broken input passed, log in $(2)"; exit 1; \
		fi; \
		grep -q '$(3): FAIL' $(2) \
			|| { tail -20 $(2); echo "$(3): FAIL, the broken input gave no verdict, log in $(2)"; exit 1; }; \
		grep '$(3): ' $(2) | tail -12; \
		echo "$(3): the broken input failed as it must"; \
	fi
endef

# netlists under test
# The top is checked on its routed netlist once the flow has written one, and
# before that on a netlist written from the database of SCAN_TOP_STAGE.
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
SCAN_TOP_STAGE ?= 4_place
SCAN_WRITTEN_NETLIST := $(SCAN_SIM_BUILD)/top/$(SCAN_TOP_STAGE).v
SCAN_TOP_NETLIST ?= $(if $(wildcard $(TOP_BUILD)/6_final.v),$(TOP_BUILD)/6_final.v,$(SCAN_WRITTEN_NETLIST))
SCAN_SEED ?= 1

SCAN_TILE_CHAINS := $(SCAN_SIM_BUILD)/tile/chains.txt
SCAN_TOP_CHAINS := $(SCAN_SIM_BUILD)/top/chains.txt

# $(call scan_shift,run folder,testbench,netlists,chain table,pass or fail)
define scan_shift
	@mkdir -p $(SCAN_SIM_BUILD)/$(1)
	@printf '%s\n' $(CELL_MODELS) $(SCAN_SIM_BUILD)/flavors.v $(3) tb/scan/scan_shift.sv \
		tb/scan/$(2).sv > $(SCAN_SIM_BUILD)/$(1)/files.f
	@echo "scan shift: $(2) on $(3)"
	$(call judged,$(call simulate_cells,$(SCAN_SIM_BUILD)/$(1)/files.f,$(2),$(SCAN_SEED)) \
		+chains=$(4),$(SCAN_SIM_BUILD)/$(1)/shift.log,scan shift,$(5))
endef

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-broken scan-sim-broken-tile scan-sim-broken-top \
	scan-sim-broken-check scan-models scan-chains-tile scan-chains-top scan-broken-netlists \
	xprop xprop-broken xprop-broken-check xprop-models

# The recipes test for the flow's outputs instead of naming them as
# prerequisites, because a check must not start the flow.
scan-models:
	@mkdir -p $(SCAN_SIM_BUILD)
	@tclsh tb/scan/flavors.tcl $(SCAN_SIM_BUILD)/flavors.v $(CELL_MODELS)

scan-chains-tile:
	@mkdir -p $(SCAN_SIM_BUILD)/tile
	@tclsh tb/scan/chains.tcl $(SCAN_TILE_NETLIST) $(TILE) $(TILE_CHAIN_LENGTH) $(SCAN_TILE_CHAINS)

scan-chains-top: scan-chains-tile
ifeq ($(SCAN_TOP_NETLIST),$(SCAN_WRITTEN_NETLIST))
	@test -f $(TOP_BUILD)/$(SCAN_TOP_STAGE).odb || { echo "scan chains: FAIL, no $(TOP_BUILD)/$(SCAN_TOP_STAGE).odb"; exit 1; }
	@mkdir -p $(SCAN_SIM_BUILD)/top
	@DB=$(TOP_BUILD)/$(SCAN_TOP_STAGE).odb NETLIST=$(SCAN_WRITTEN_NETLIST) \
	$(call logged,$(NETLIST_WRITER) flow/scan_sim_netlist.tcl,$(SCAN_SIM_BUILD)/top/netlist.log)
endif
	@mkdir -p $(SCAN_SIM_BUILD)/top
	@tclsh tb/scan/chains.tcl $(SCAN_TOP_NETLIST) $(TOP) $(TOP_CHAIN_LENGTH) $(SCAN_TOP_CHAINS) \
		$(TILE) $(SCAN_TILE_CHAINS)

scan-sim-tile: scan-models scan-chains-tile
	$(call scan_shift,tile,ecf_tile_scan_tb,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS),pass)

scan-sim-top: scan-models scan-chains-top
	$(call scan_shift,top,ecf_top_scan_tb,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_TOP_CHAINS),pass)

scan-sim: scan-sim-tile scan-sim-top

# broken chains
# The tile copy has two hops swapped between chains and the top copy one hop
# of its own chains cut. Both run against the chain tables of the intact
# netlists. scan-sim-broken must fail, and scan-sim-broken-check passes only
# when it does.
SCAN_BROKEN_TILE := $(SCAN_SIM_BUILD)/broken/tile.v
SCAN_BROKEN_TOP := $(SCAN_SIM_BUILD)/broken/top.v

scan-broken-netlists: scan-chains-top
	@mkdir -p $(SCAN_SIM_BUILD)/broken
	@tclsh tb/scan/break.tcl swap $(SCAN_TILE_NETLIST) $(SCAN_BROKEN_TILE)
	@tclsh tb/scan/break.tcl cut $(SCAN_TOP_NETLIST) $(SCAN_BROKEN_TOP)

scan-sim-broken-tile: scan-models scan-broken-netlists
	$(call scan_shift,broken/tile,ecf_tile_scan_tb,$(SCAN_BROKEN_TILE),$(SCAN_TILE_CHAINS),pass)

scan-sim-broken-top: scan-models scan-broken-netlists
	$(call scan_shift,broken/top,ecf_top_scan_tb,$(SCAN_TILE_NETLIST) $(SCAN_BROKEN_TOP),$(SCAN_TOP_CHAINS),pass)

scan-sim-broken: scan-sim-broken-tile scan-sim-broken-top

scan-sim-broken-check: scan-models scan-broken-netlists
	$(call scan_shift,broken/tile_check,ecf_tile_scan_tb,$(SCAN_BROKEN_TILE),$(SCAN_TILE_CHAINS),fail)
	$(call scan_shift,broken/top_check,ecf_top_scan_tb,$(SCAN_TILE_NETLIST) $(SCAN_BROKEN_TOP),$(SCAN_TOP_CHAINS),fail)

# four-state run of the top from reset
# The RTL instantiates the kit's clock gate, whose model comes with the
# sequential cells.
XPROP_RTL = $(TILE_RTL) $(TOP_RTL)

# $(call xprop_run,run folder,plusargs,pass or fail)
define xprop_run
	@mkdir -p $(XPROP_BUILD)/$(1)
	@printf '%s\n' $(SEQUENTIAL_MODELS) $(XPROP_BUILD)/flavors.v $(XPROP_RTL) tb/xprop/ecf_xprop_tb.sv \
		> $(XPROP_BUILD)/$(1)/files.f
	$(call judged,$(call simulate_cells,$(XPROP_BUILD)/$(1)/files.f,ecf_xprop_tb,1) $(2),$(XPROP_BUILD)/$(1)/xprop.log,xprop,$(3))
endef

xprop-models:
	@mkdir -p $(XPROP_BUILD)
	@tclsh tb/scan/flavors.tcl $(XPROP_BUILD)/flavors.v $(SEQUENTIAL_MODELS)

xprop: xprop-models
	$(call xprop_run,reset,,pass)

# The core reset is released before the first clk edge, so the core's
# registers never leave their power-up state.
XPROP_EARLY_RELEASE := +rst_cycles=0

xprop-broken: xprop-models
	$(call xprop_run,early_release,$(XPROP_EARLY_RELEASE),pass)

xprop-broken-check: xprop-models
	$(call xprop_run,early_release_check,$(XPROP_EARLY_RELEASE),fail)

# sustained workload
# The bench's workload run on the RTL, inside a module that also times every
# pass of every tile, with the core's switching activity written as SAIF.
# The whole run is recorded, reset and bring-up included, as in sign-off's
# power run.
# the bench that the workload and the tile output check wrap
BENCH_DIR ?= tb
WORKLOAD_BUILD := build/workload
WORKLOAD_SEED ?= 1
WORKLOAD_PERIOD := 0.83167
WORKLOAD_SCOPE := ecf_workload_tb.bench.dut
WORKLOAD_BROKEN := tests/cases/workload/four_passes.patch

# $(call workload_run,run folder,RTL,pass or fail)
define workload_run
	@mkdir -p $(WORKLOAD_BUILD)/$(1)
	@printf '%s\n' $(SEQUENTIAL_MODELS) $(WORKLOAD_BUILD)/flavors.v $(2) $(BENCH_DIR)/ecf_tb_pkg.sv $(BENCH_DIR)/ecf_tb.sv \
		tb/workload/ecf_workload_tb.sv > $(WORKLOAD_BUILD)/$(1)/files.f
	$(call judged,$(call simulate_activity,$(WORKLOAD_BUILD)/$(1)/files.f,ecf_workload_tb,$(WORKLOAD_SEED),$(WORKLOAD_BUILD)/$(1)/activity.saif,$(WORKLOAD_SCOPE)) \
		+test=workload +period_ns=$(WORKLOAD_PERIOD),$(WORKLOAD_BUILD)/$(1)/workload.log,workload,$(3))
endef

.PHONY: workload workload-models workload-broken-check

workload-models:
	@mkdir -p $(WORKLOAD_BUILD)
	@tclsh tb/scan/flavors.tcl $(WORKLOAD_BUILD)/flavors.v $(SEQUENTIAL_MODELS)

workload: workload-models
	$(call workload_run,run,$(TILE_RTL) $(TOP_RTL),pass)
	@tclsh tb/workload/activity.tcl $(WORKLOAD_BUILD)/run/activity.saif $(subst .,/,$(WORKLOAD_SCOPE)) \
		$(WORKLOAD_PERIOD) > $(WORKLOAD_BUILD)/run/activity.log || { cat $(WORKLOAD_BUILD)/run/activity.log; exit 1; }
	@grep -h '^FIGURE' $(WORKLOAD_BUILD)/run/workload.log $(WORKLOAD_BUILD)/run/activity.log \
		| tee $(WORKLOAD_BUILD)/run/figures.txt

# A copy of the RTL whose tiles stop after four passes must fail the run.
workload-broken-check: workload-models
	@rm -rf $(WORKLOAD_BUILD)/four_passes && mkdir -p $(WORKLOAD_BUILD)/four_passes
	@cp -r rtl $(WORKLOAD_BUILD)/four_passes/
	@patch -s -p1 -d $(WORKLOAD_BUILD)/four_passes < $(WORKLOAD_BROKEN)
	$(call workload_run,four_passes,$(addprefix $(WORKLOAD_BUILD)/four_passes/,$(TILE_RTL) $(TOP_RTL)),fail)

# words at the tile ports
# The bench runs inside a module that holds the output port of every tile to
# the crossing starts at its input port: the word of each pass in its own
# cycle, and none between regions. A tile that runs passes beyond the fifth
# shows only there, because the merge takes its phases from tile 0 alone.
PASSES_BUILD := build/passes
PASSES_SEED ?= 1
PASSES_RUNS := workload directed edges row_reuse reset_release config_order reconfigure reset_alone \
	stream_faults reset_crossing registers tile_mask

# $(call passes_run,run folder,RTL,bench run,pass or fail)
define passes_run
	@mkdir -p $(PASSES_BUILD)/$(1)
	@printf '%s\n' $(SEQUENTIAL_MODELS) $(WORKLOAD_BUILD)/flavors.v $(2) $(BENCH_DIR)/ecf_tb_pkg.sv $(BENCH_DIR)/ecf_tb.sv \
		tb/passes/ecf_passes_tb.sv > $(PASSES_BUILD)/$(1)/files.f
	$(call judged,$(call simulate_cells,$(PASSES_BUILD)/$(1)/files.f,ecf_passes_tb,$(PASSES_SEED)) \
		+test=$(3) +period_ns=$(WORKLOAD_PERIOD),$(PASSES_BUILD)/$(1)/$(3).log,tile passes,$(4))
endef

define passes_target
tile-passes-$(1): workload-models
	$$(call passes_run,rtl/$(1),$$(TILE_RTL) $$(TOP_RTL),$(1),pass)
endef

$(foreach run,$(PASSES_RUNS),$(eval $(call passes_target,$(run))))

# broken copies
# The workload run must fail on each copy, and for the reason given: words
# after the fifth pass at the tile ports, or data on a lane that is not valid.
# $(call passes_broken,run folder,patch,line of the log)
define passes_broken
	@rm -rf $(PASSES_BUILD)/$(1) && mkdir -p $(PASSES_BUILD)/$(1)
	@cp -r rtl $(PASSES_BUILD)/$(1)/
	@patch -s -p1 -d $(PASSES_BUILD)/$(1) < $(2)
	$(call passes_run,$(1),$(addprefix $(PASSES_BUILD)/$(1)/,$(TILE_RTL) $(TOP_RTL)),workload,fail)
	@grep -q '$(3)' $(PASSES_BUILD)/$(1)/workload.log \
		|| { echo "tile passes: FAIL, $(1) failed for another reason, log in $(PASSES_BUILD)/$(1)/workload.log"; exit 1; }
endef

.PHONY: tile-passes tile-passes-broken-check $(addprefix tile-passes-,$(PASSES_RUNS))

tile-passes: $(addprefix tile-passes-,$(PASSES_RUNS))

# The first two copies are sign-off's top mutants that leave processing set
# in tile 8 and tile 3, and the third holds the lanes' data between windows.
tile-passes-broken-check: workload-models
	$(call passes_broken,processing_last_word,tests/cases/mutants/top_processing_last_word.patch,^FIGURE tile_words_extra [1-9])
	$(call passes_broken,processing_pick,tests/cases/mutants/top_processing_pick.patch,^FIGURE tile_words_extra [1-9])
	$(call passes_broken,idle_lane_data,tests/cases/bench/idle_lane_data.patch,lane [01] carries .* while not valid)

# configuration capture in a core reset
# The reset_crossing run must fail on a copy whose delayed RUN is cleared by
# the core reset, and for that reason: the crossing after the release comes
# out with the configuration that hresetn left in the fabric registers.
BENCH_BUILD := build/bench
BENCH_BROKEN := tests/cases/bench/config_capture_in_reset.patch
BENCH_BROKEN_DIR := $(BENCH_BUILD)/config_capture_in_reset
BENCH_BROKEN_LOG := $(BENCH_BROKEN_DIR)/reset_crossing.log
BENCH_BROKEN_LINE := of a core reset release: the crossing with word 0 in cycle

.PHONY: bench-broken-check

bench-broken-check: workload-models
	@rm -rf $(BENCH_BROKEN_DIR) && mkdir -p $(BENCH_BROKEN_DIR)
	@cp -r rtl $(BENCH_BROKEN_DIR)/
	@patch -s -p1 -d $(BENCH_BROKEN_DIR) < $(BENCH_BROKEN)
	@printf '%s\n' $(SEQUENTIAL_MODELS) $(WORKLOAD_BUILD)/flavors.v $(addprefix $(BENCH_BROKEN_DIR)/,$(TILE_RTL) $(TOP_RTL)) \
		$(BENCH_DIR)/ecf_tb_pkg.sv $(BENCH_DIR)/ecf_tb.sv > $(BENCH_BROKEN_DIR)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_cells,$(BENCH_BROKEN_DIR)/files.f,ecf_tb,1) \
		+test=reset_crossing +period_ns=$(WORKLOAD_PERIOD) > $(BENCH_BROKEN_LOG) 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_BROKEN_LOG) || ! grep -q '^BENCH FAIL reset_crossing' $(BENCH_BROKEN_LOG); then \
		tail -20 $(BENCH_BROKEN_LOG); echo "bench: FAIL, the broken copy gave no failure, log in $(BENCH_BROKEN_LOG)"; exit 1; \
	fi
	@grep -q '$(BENCH_BROKEN_LINE)' $(BENCH_BROKEN_LOG) \
		|| { grep '^bench: error' $(BENCH_BROKEN_LOG) | head -5; \
		echo "bench: FAIL, the broken copy failed for another reason, log in $(BENCH_BROKEN_LOG)"; exit 1; }
	@grep '$(BENCH_BROKEN_LINE)' $(BENCH_BROKEN_LOG)
	@echo "bench: the broken copy failed as it must"
