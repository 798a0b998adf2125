TOP := ecf_top
TOP_BUILD ?= build/$(TOP)
TOP_RTL ?= $(addprefix rtl/,ecf_sync2.sv ecf_reset_sync.sv ecf_input_stage.sv \
	ecf_stream_pipe.sv ecf_word_pipe.sv ecf_crossing.sv ecf_config.sv ecf_merge.sv \
	ecf_status_sync.sv ecf_ahb_regs.sv ecf_top.sv)
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_UTILIZATION := 0.62
TOP_CHAINS := 12
TOP_CHAIN_LENGTH := 400

# spare cells, as cell and count for one group, and groups by band, as
# clock, count and step between groups in um
TOP_SPARE_CELLS := SDFHx1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3 INVx2_ASAP7_75t_R 2 \
	BUFx4_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 3
TOP_SPARE_GROUPS := west hclk 5 12 west clk 3 20 spine clk 4 0 south clk 2 0

# repeaters
# The pitch (um) is the optimum spacing of the repeater below on M6 and M7, which
# carry the long bundles, and sets the floorplan's repeater allowance. Repair
# leaves wires up to the longest stretch without rows unbuffered (from the
# north edge to a tile of row 0), because a buffer placed there only lands at
# the nearest strip.
TOP_REPEATER_PITCH := 170
TOP_REPEATER := BUFx4_ASAP7_75t_R
TOP_MAX_WIRE_LENGTH := 300

# The tile enters the top as a macro, through its abstract and timing view.
TOP_SYNTH_LIBS = $(SYNTH_LIBS) $(TILE_SLOW_LIB)
TOP_SLOW_LIBS = $(SLOW_LIBS) $(TILE_SLOW_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(TILE_FAST_LIB)
TOP_LEFS = $(LEF_FILES) $(TILE_LEF)

TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc

# clock tree and repair margins, in ps
# Registers on port paths must stay within 30 ps of the mean clock arrival,
# so the tree's skew is bounded below that.
TOP_MAX_SKEW := 25
TOP_MAX_CLOCK_SLEW := 50

# The skew target over all of the top's registers is the leaf trees' bound
# plus one delay buffer of the branch balance at SS (33 ps).
TOP_CLOCK_SKEW := 60
TOP_SETUP_MARGIN := 5

# The hold margin covers the largest gap between the flow's hold reading and
# sign-off's, or flat timing's, on one routed database (floorplan document,
# hold margins).
TOP_HOLD_MARGIN := 2

# growth of each band's cells after repair
# Cell area after the last repair, without taps, fillers and decaps as the
# utilization target counts it, over the synthesized cells and the repeater
# allowance that the floorplan counts for the band, as measured in run
# ecf_top_route_39 (make target-figures): south 1,394.0 over 899.3 um2,
# spine 1,068.5 over 675.3, west 449.3 over 365.0, upper 230.3 over 43.2 and
# north 202.4 over 206.6. A strip's cells are those whose middle lies in it,
# so the factors carry the repair buffers that each strip takes for the
# others. The floorplan sizes each strip for its grown cells at the target
# utilization.
TOP_SOUTH_GROWTH := 1.55
TOP_SPINE_GROWTH := 1.58
TOP_WEST_GROWTH := 1.23
TOP_UPPER_GROWTH := 5.33
TOP_NORTH_GROWTH := 0.98
# The spare cells are counted in the factors above and fit in the west
# strip, so the spine takes no row for them or for other strips.
TOP_SPINE_ADDED_ROWS := 0

TOP_BAND_GROWTH = south $(TOP_SOUTH_GROWTH) spine $(TOP_SPINE_GROWTH) west $(TOP_WEST_GROWTH) \
	upper $(TOP_UPPER_GROWTH) north $(TOP_NORTH_GROWTH)

IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: top top-synth top-floorplan top-pins top-pdn top-place top-cts top-route top-gds top-image \
	top-placed-image clean-top pin-plan
top: top-route top-gds top-image

# top synthesis
$(TOP_BUILD)/1_synth.md5: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TILE_SLOW_LIB) $(TILE_LEF) FORCE
	$(call stamp,$(SYNTH_VERSION) $(TOP_SYNTH_LIBS) $(DONT_USE))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.md5
	DESIGN=$(TOP) RESULTS=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
	LIB_SLOW_FILES="$(TOP_SYNTH_LIBS)" LEF_FILES="$(TOP_LEFS)" DONT_USE="$(DONT_USE)" \
	$(call logged,$(SYNTH),$(TOP_BUILD)/1_synth.log)
	@cat $(TOP_BUILD)/1_synth.rpt

top-synth: $(TOP_BUILD)/1_synth.v

# top layout stages
# Arguments: stage, checkpoint read, script, further inputs, settings.
top_env = DESIGN=$(TOP) TILE=$(TILE) RESULTS=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) PNR_HOOK=$(TOP_PNR_HOOK) \
	LIB_SLOW_FILES="$(TOP_SLOW_LIBS)" LEF_FILES="$(TOP_LEFS)" DONT_USE="$(DONT_USE)" \
	UTILIZATION=$(TOP_UTILIZATION) BAND_GROWTH="$(TOP_BAND_GROWTH)" CHAINS=$(TOP_CHAINS) CHAIN_LENGTH=$(TOP_CHAIN_LENGTH) \
	SPARE_CELLS="$(TOP_SPARE_CELLS)" SPARE_GROUPS="$(TOP_SPARE_GROUPS)" SPINE_ADDED_ROWS=$(TOP_SPINE_ADDED_ROWS) \
	REPEATER_PITCH=$(TOP_REPEATER_PITCH) REPEATER=$(TOP_REPEATER) MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH) \
	LIB_FAST_FILES="$(TOP_FAST_LIBS)" SDC_FUNC=$(TOP_SDC) SDC_SHIFT=$(TOP_SHIFT_SDC) \
	CTS_BOUNDS="$(call tree_bounds,$(TOP_MAX_SKEW),$(TOP_MAX_CLOCK_SLEW))" \
	SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)

$(TOP_BUILD)/%.odb $(TOP_BUILD)/$(TOP).v $(TOP_BUILD)/$(TOP).spef: override THREADS = 8

define top_stage
$(TOP_BUILD)/$(1).md5: $(TOP_BUILD)/$(2) flow/$(3) $(4) $(TOP_PNR_HOOK) FORCE
	$$(call stamp,$(PNR_VERSION) $(TOP_SLOW_LIBS) $(DONT_USE) $(5))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).md5
	$$(top_env) $$(call logged,$$(PNR) flow/$(3),$(TOP_BUILD)/$(1).log)
	@cat $(TOP_BUILD)/$(1).rpt
endef

$(eval $(call top_stage,2_1_floorplan,1_synth.v,ecf_top_floorplan.tcl,$(TOP_SDC) $(TILE_LEF) \
	flow/scan_swap.tcl flow/spares.tcl,$(TOP_UTILIZATION) $(TOP_REPEATER_PITCH) $(TOP_REPEATER) $(TOP_BAND_GROWTH) \
	$(TOP_SPARE_CELLS) $(TOP_SPARE_GROUPS) $(TOP_SPINE_ADDED_ROWS)))
$(eval $(call top_stage,2_2_pins,2_1_floorplan.odb,ecf_top_pins.tcl,,))
$(eval $(call top_stage,3_pdn,2_2_pins.odb,ecf_top_pdn.tcl,,))
$(eval $(call top_stage,4_place,3_pdn.odb,ecf_top_place.tcl,$(TOP_SDC) \
	flow/ecf_top_scan_stitch.tcl flow/scan_stitch.tcl flow/spares.tcl flow/scan_enable_tree.tcl flow/strips.tcl, \
	$(TOP_UTILIZATION) $(TOP_CHAINS) $(TOP_CHAIN_LENGTH) $(TOP_REPEATER_PITCH) $(TOP_REPEATER) $(TOP_MAX_WIRE_LENGTH) \
	$(TOP_SPARE_CELLS) $(TOP_SPARE_GROUPS)))

$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.odb flow/ecf_top_image.tcl
	DEF_FILE=$(TOP_BUILD)/4_place.def IMAGE_FILE=$@ LEF_FILES="$(TOP_LEFS)" \
	$(call logged,$(IMAGE) flow/ecf_top_image.tcl,$(TOP_BUILD)/4_place_image.log)

top_repair = $(TOP_SDC) $(TOP_SHIFT_SDC) $(TILE_FAST_LIB) flow/ecf_top_stage.tcl flow/strips.tcl \
	flow/extract_corner.tcl
top_margins = $(TOP_FAST_LIBS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_MAX_WIRE_LENGTH)

$(eval $(call top_stage,5_cts,4_place.odb,ecf_top_cts.tcl,$(top_repair) flow/scan_order.tcl flow/scan_stitch.tcl, \
	$(top_margins) $(TOP_MAX_SKEW) $(TOP_MAX_CLOCK_SLEW) $(TOP_CHAIN_LENGTH)))
$(eval $(call top_stage,6_route,5_cts.odb,ecf_top_route.tcl,$(top_repair),$(top_margins)))

# The last misses on extracted wires are repaired on the routed database, and
# only the nets that the repair touched are routed again.
$(eval $(call top_stage,6_final,6_route.odb,ecf_top_eco.tcl,$(top_repair),$(top_margins)))

# top GDS
# The tiles' own layouts are merged with the cell layouts.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds flow/gds_merge.py
	@$(call logged,klayout -zz -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd def_file=$(TOP_BUILD)/6_final.def -rd lef_files="$(TOP_LEFS)" \
		-rd cell_gds="$(CELL_GDS) $(TILE_BUILD)/6_final.gds" -rd top=$(TOP) -rd out=$@ \
		-r flow/gds_merge.py,$(TOP_BUILD)/6_final_gds.log)
	@tail -1 $(TOP_BUILD)/6_final_gds.log

$(TOP_BUILD)/$(TOP).png: $(TOP_BUILD)/6_final.odb flow/ecf_top_image.tcl
	DEF_FILE=$(TOP_BUILD)/6_final.def IMAGE_FILE=$@ LEF_FILES="$(TOP_LEFS)" \
	$(call logged,$(IMAGE) flow/ecf_top_image.tcl,$(TOP_BUILD)/image.log)

# pin plan
# The committed plan holds the place of every pin as the pin stage puts it.
# Every run is checked against it, so it is written again only when the
# outline changes.
TOP_PIN_PLAN := flow/ecf_top_pin_plan.tsv

pin-plan: $(TOP_BUILD)/2_2_pins.odb
	cp $(TOP_BUILD)/2_2_pins.plan $(TOP_PIN_PLAN)

top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pins: $(TOP_BUILD)/2_2_pins.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-image: $(TOP_BUILD)/$(TOP).png
top-placed-image: $(TOP_BUILD)/4_place.png

clean-top:
	rm -rf $(TOP_BUILD)/[0-9]_*

# top equivalence
# The tiles are compared at their pins, as cells of their timing view. Two
# clocks need the job of their own.
$(eval $(call equivalence,$(TOP),$(TOP_BUILD),6_final,$(TOP_RTL),scan_out,tools/equiv_top.yaml,$(TOP_SLOW_LIBS)))
top-equiv: $(TOP_BUILD)/6_final_equiv.pass

# small layout picture for the documents
doc/ecf_top.png: $(TOP_BUILD)/$(TOP).png
	convert $< -resize x400 -colors 64 $@

# hand-off netlist and parasitics of the routed top
$(TOP_BUILD)/$(TOP).v $(TOP_BUILD)/$(TOP).spef &: $(TOP_BUILD)/6_final.odb flow/ecf_top_views.tcl
	@$(top_env) $(call logged,$(PNR) flow/ecf_top_views.tcl,$(TOP_BUILD)/views.log)
	@grep "^views:" $(TOP_BUILD)/views.log
top-views: $(TOP_BUILD)/$(TOP).v
