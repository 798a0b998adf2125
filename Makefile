include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# kit
# the flow scripts are installed here on the build machines
FLOW_HOME ?= /opt/orfs/flow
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

# spare cells, as cell and count for one group, and groups a side of the grid
# The kit has no mux cell, so AO22 stands in for one.
TILE_SPARE_CELLS := SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3 INVx2_ASAP7_75t_R 2 \
	BUFx4_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2
TILE_SPARE_GRID := 4

# clock tree and repair margins, in ps
# Registers on port paths must stay within 5% of the period (41.6 ps) of the
# mean clock arrival, so the skew is bounded well below that. Hold is
# repaired to 8 ps, because flat timing at the top reads hold inside the tile
# 4 to 6 ps worse than the tile alone.
TILE_MAX_SKEW := 25
TILE_MAX_CLOCK_SLEW := 50

# The skew target over all of the tile's registers keeps every register on a
# port path within 5% of the period of the mean arrival.
TILE_CLOCK_SKEW := 40
TILE_SETUP_MARGIN := 5
TILE_HOLD_MARGIN := 8

# tile views for the top
TILE_NETLIST := $(TILE_BUILD)/$(TILE).v
TILE_LEF := $(TILE_BUILD)/$(TILE).lef
TILE_SLOW_LIB := $(TILE_BUILD)/$(TILE)_slow.lib
TILE_FAST_LIB := $(TILE_BUILD)/$(TILE)_fast.lib
TILE_TYPICAL_LIB := $(TILE_BUILD)/$(TILE)_typical.lib
TILE_DEF := $(TILE_BUILD)/$(TILE).def

.PHONY: all tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-gds tile-image \
	tile-views tile-views-placed tile-equiv clean-tile FORCE
all: tile
tile: tile-route tile-gds tile-views tile-image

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
	LIB_SLOW_FILES="$(SLOW_LIBS)" LIB_FAST_FILES="$(FAST_LIBS)" DONT_USE="$(DONT_USE)" \
	UTILIZATION=$(TILE_UTILIZATION) CHAINS=$(TILE_CHAINS) CHAIN_LENGTH=$(TILE_CHAIN_LENGTH) \
	SPARE_CELLS="$(TILE_SPARE_CELLS)" SPARE_GRID=$(TILE_SPARE_GRID) \
	CTS_BOUNDS="$(call tree_bounds,$(TILE_MAX_SKEW),$(TILE_MAX_CLOCK_SLEW))" \
	SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN)

# The layout stages run on a pinned thread count, because the placer and
# the router do not give the same result on another count.
$(TILE_BUILD)/%.odb $(TILE_BUILD)/views.source: override THREADS = 4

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
	flow/scan_stitch.tcl flow/spares.tcl flow/scan_enable_tree.tcl flow/strips.tcl flow/loop_vt.tcl \
	flow/loop_report.tcl,$(TILE_CHAINS) $(TILE_CHAIN_LENGTH) $(TILE_SPARE_CELLS) $(TILE_SPARE_GRID)))

$(eval $(call tile_stage,5_cts,4_place.odb,ecf_tile_cts.tcl,$(TILE_SDC) flow/tile_stage.tcl \
	flow/loop_vt.tcl flow/loop_report.tcl flow/tile_report.tcl flow/scan_order.tcl flow/scan_stitch.tcl, \
	$(FAST_LIBS) $(TILE_MAX_SKEW) $(TILE_MAX_CLOCK_SLEW) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_CHAIN_LENGTH)))
$(eval $(call tile_stage,6_route,5_cts.odb,ecf_tile_route.tcl,$(TILE_SDC) flow/tile_stage.tcl \
	flow/loop_vt.tcl flow/loop_report.tcl,$(FAST_LIBS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN)))

# The last misses on extracted wires are repaired on the routed database, and
# only the nets that the repair touched are routed again.
$(eval $(call tile_stage,6_final,6_route.odb,ecf_tile_eco.tcl,$(TILE_SDC) flow/tile_stage.tcl \
	flow/loop_vt.tcl flow/loop_report.tcl flow/tile_report.tcl,$(FAST_LIBS) \
	$(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN)))

# tile GDS
# The DEF is merged with the cell layouts. The LEF files are named in full,
# because the kit's technology file looks for them beside the DEF.
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb flow/gds_merge.py
	@echo "GDS of $(TILE)"
	@$(call logged,klayout -zz -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd def_file=$(TILE_BUILD)/6_final.def -rd lef_files="$(LEF_FILES)" \
		-rd cell_gds="$(CELL_GDS)" -rd top=$(TILE) -rd out=$@ -r flow/gds_merge.py,$(TILE_BUILD)/6_final_gds.log)
	@tail -1 $(TILE_BUILD)/6_final_gds.log

# tile picture
$(TILE_BUILD)/$(TILE).png: $(TILE_BUILD)/6_final.odb flow/ecf_tile_image.tcl
	@DEF_FILE=$(TILE_BUILD)/6_final.def IMAGE_FILE=$@ \
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/ecf_tile_image.tcl,$(TILE_BUILD)/image.log)

# tile views for the top
# The abstract, netlist and DEF come from one checkpoint, and each timing view
# from a session of its own with one corner loaded. TILE_VIEW_SOURCE=4_place
# gives early views, with ideal clocks and estimated wires, before routing.
TILE_VIEW_SOURCE ?= 6_final
TYPICAL_LIBS := $(call liberty,LVT,TT) $(call liberty,RVT,TT) $(call liberty,SLVT,TT)
view_env = DESIGN=$(TILE) RESULTS=$(TILE_BUILD) SDC_FILE=$(TILE_SDC) VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
	LIB_SLOW_FILES="$(SLOW_LIBS)" CLOCK_TREE_BUILT=$(if $(filter 4_place,$(TILE_VIEW_SOURCE)),0,1) \
	ROUTED=$(if $(filter 6_final,$(TILE_VIEW_SOURCE)),1,0)

$(TILE_BUILD)/views.md5: $(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb flow/ecf_tile_abstract.tcl \
		flow/ecf_tile_timing_view.tcl $(TILE_SDC) $(PNR_HOOK) FORCE
	$(call stamp,$(PNR_VERSION) $(TILE_VIEW_SOURCE) $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(TILE_BUILD)/views.source: $(TILE_BUILD)/views.md5
	@echo "views of $(TILE) from $(TILE_VIEW_SOURCE)"
	@$(view_env) $(call logged,$(PNR) flow/ecf_tile_abstract.tcl,$(TILE_BUILD)/views_abstract.log)
	@$(view_env) CORNER=slow CORNER_LIB_FILES="$(SLOW_LIBS)" \
	$(call logged,$(PNR) flow/ecf_tile_timing_view.tcl,$(TILE_BUILD)/views_slow.log)
	@$(view_env) CORNER=fast CORNER_LIB_FILES="$(FAST_LIBS)" \
	$(call logged,$(PNR) flow/ecf_tile_timing_view.tcl,$(TILE_BUILD)/views_fast.log)
	@$(view_env) CORNER=typical CORNER_LIB_FILES="$(TYPICAL_LIBS)" \
	$(call logged,$(PNR) flow/ecf_tile_timing_view.tcl,$(TILE_BUILD)/views_typical.log)
	@echo "$(TILE_VIEW_SOURCE)" > $@

# tile equivalence
# scan_out is left out of the comparison, because the RTL ties it low and
# the layout drives it from the chains.
$(eval $(call equivalence,$(TILE),$(TILE_BUILD),6_final,$(TILE_RTL),scan_out))

tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/4_place.odb
	@cat $(TILE_BUILD)/4_place.rpt
tile-cts: $(TILE_BUILD)/5_cts.odb
	@cat $(TILE_BUILD)/5_cts.rpt
tile-route: $(TILE_BUILD)/6_final.odb
	@cat $(TILE_BUILD)/6_final.rpt
tile-gds: $(TILE_BUILD)/6_final.gds
tile-image: $(TILE_BUILD)/$(TILE).png
tile-views: $(TILE_BUILD)/views.source

# the views are written together with their source stamp
$(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB): $(TILE_BUILD)/views.source
tile-views-placed:
	@$(MAKE) --no-print-directory tile-views TILE_VIEW_SOURCE=4_place
tile-equiv: $(TILE_BUILD)/6_final_equiv.pass

clean-tile:
	rm -rf $(TILE_BUILD)

FORCE:

-include flow/ecf_top.mk
-include flow/flat.mk
-include flow/scan_enable.mk
-include tb/checks.mk
-include flow/checks.mk
-include flow/figures.mk
-include flow/handoff.mk
-include tb/mutants.mk
