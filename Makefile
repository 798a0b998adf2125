include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export PLATFORM_DIR

liberty = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS)

# threshold voltages
# Synthesis maps to LVT and RVT only, because barring cells by library cannot
# keep SLVT to one loop of a flat netlist. After the first global placement
# the cells on candidate to candidate paths are traced from those registers
# and take their SLVT twins, so the loop gets SLVT and no other path does.
SYNTH_LIBS := $(call liberty,LVT,SS) $(call liberty,RVT,SS)
SLOW_LIBS := $(call liberty,LVT,SS) $(call liberty,RVT,SS) $(call liberty,SLVT,SS)
FAST_LIBS := $(call liberty,LVT,FF) $(call liberty,RVT,FF) $(call liberty,SLVT,FF)

# barred cells
# Plain flops must have an SDFH twin for the scan swap, so DFFHQN in LVT is
# the only flop left. The xp cells are barred, as in the kit's own flow, to
# ease routing congestion.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDF* DHL* DLL* \
	*DFF*_R ICG*_R ICG*DC*

# content stamps
# A stage runs again only when the content of its inputs or its settings
# change. The stamp is rewritten only then, so its date follows content.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs a tool with its log in the build folder, and shows its end on failure.
logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# tile
TILE := ecf_tile
TILE_BUILD ?= build/$(TILE)
TILE_RTL ?= $(addprefix rtl/,ecf_tile.sv ecf_tile_ctrl.sv ecf_region_store.sv \
	ecf_seed_finder.sv ecf_pick_mask.sv ecf_window_sum.sv ecf_formatter.sv \
	ecf_clock_gate.sv)
TILE_SDC := constraints/$(TILE)_func.sdc
TILE_UTILIZATION := 0.62
TILE_CHAINS := 20
TILE_CHAIN_LENGTH := 400

# tile views for the top
TILE_NETLIST := $(TILE_BUILD)/$(TILE).v
TILE_LEF := $(TILE_BUILD)/$(TILE).lef
TILE_SLOW_LIB := $(TILE_BUILD)/$(TILE)_slow.lib
TILE_FAST_LIB := $(TILE_BUILD)/$(TILE)_fast.lib
TILE_DEF := $(TILE_BUILD)/$(TILE).def

.PHONY: all tile tile-synth tile-floorplan tile-pdn tile-place clean-tile FORCE
all: tile
tile: tile-place

# tile synthesis
$(TILE_BUILD)/1_synth.md5: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_LIBS) $(LEF_FILES) $(DONT_USE))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.md5
	@echo "synthesis of $(TILE)"
	@DESIGN=$(TILE) RESULTS=$(TILE_BUILD) RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) \
	LIB_SLOW_FILES="$(SYNTH_LIBS)" DONT_USE="$(DONT_USE)" \
	$(call logged,$(SYNTH),$(TILE_BUILD)/1_synth.log)
	@cat $(TILE_BUILD)/1_synth.rpt

tile-synth: $(TILE_BUILD)/1_synth.v

# tile layout stages
# Each stage reads the checkpoint before it and writes its own .odb and .def.
# Arguments: stage, checkpoint read, script, further inputs, settings.
tile_env = DESIGN=$(TILE) RESULTS=$(TILE_BUILD) SDC_FILE=$(TILE_SDC) \
	LIB_SLOW_FILES="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" UTILIZATION=$(TILE_UTILIZATION) \
	CHAINS=$(TILE_CHAINS) CHAIN_LENGTH=$(TILE_CHAIN_LENGTH)

define tile_stage
$(TILE_BUILD)/$(1).md5: $(TILE_BUILD)/$(2) flow/$(3) $(4) $(PNR_HOOK) FORCE
	$$(call stamp,$(PNR_VERSION) $(SLOW_LIBS) $(DONT_USE) $(5))

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).md5
	@echo "$(1) of $(TILE)"
	@$$(tile_env) $$(call logged,$$(PNR) flow/$(3),$(TILE_BUILD)/$(1).log)
endef

$(eval $(call tile_stage,2_floorplan,1_synth.v,ecf_tile_floorplan.tcl,$(TILE_SDC) \
	flow/scan_swap.tcl flow/pins.tcl,$(TILE_UTILIZATION)))
$(eval $(call tile_stage,3_pdn,2_floorplan.odb,ecf_tile_pdn.tcl,,))
$(eval $(call tile_stage,4_place,3_pdn.odb,ecf_tile_place.tcl,$(TILE_SDC) \
	flow/scan_stitch.tcl flow/loop_vt.tcl flow/loop_report.tcl,$(TILE_CHAINS) $(TILE_CHAIN_LENGTH)))

tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/4_place.odb
	@cat $(TILE_BUILD)/4_place.rpt

clean-tile:
	rm -rf $(TILE_BUILD)

FORCE:

-include flow/ecf_top.mk
