# release 1.2
# The ECO on the routed top of release 1.1 takes release 1.1's RTL,
# constraints, bench and model with the patches below applied to a copy in
# ECO_BUILD. rtl/, constraints/, tb/ and model/ stay as released, so the flow
# still rebuilds release 1.1.
ECO_BUILD := build/eco
ECO_RTL_PATCH := eco/tile_mask.patch
ECO_SDC_PATCH := eco/tile_mask_constraints.patch
ECO_BENCH_PATCH := eco/tile_mask_bench.patch
ECO_PATCHES := $(ECO_RTL_PATCH) $(ECO_SDC_PATCH) $(ECO_BENCH_PATCH)
ECO_COPIES := rtl constraints tb model
ECO_SEED ?= 1
ECO_PERIOD := 0.83167

# the bench runs of release 1.2, and those that need the mask
ECO_RUNS := workload directed edges row_reuse reset_release config_order reconfigure reset_alone \
	stream_faults reset_crossing registers tile_mask
ECO_MASK_RUNS := registers tile_mask
RELEASE_RUNS := $(filter-out tile_mask,$(ECO_RUNS))

ECO_SOURCES := $(wildcard rtl/*.sv constraints/*.sdc tb/*.sv model/*.py)

$(ECO_BUILD)/patched: $(ECO_SOURCES) $(ECO_PATCHES)
	@rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_COPIES))
	@mkdir -p $(ECO_BUILD)
	@cp -r $(ECO_COPIES) $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD) < $$patch || exit 1; done
	@touch $@

# bench runs in the simulator, from the project's root
# $(call bench_run,run folder,RTL folder,bench folder,run,pass or fail)
define bench_run
	@mkdir -p $(ECO_BUILD)/$(1)
	@printf '%s\n' $(SEQUENTIAL_MODELS) $(ECO_BUILD)/flavors.v $(addprefix $(2)/,$(notdir $(TILE_RTL) $(TOP_RTL))) \
		$(3)/ecf_tb_pkg.sv $(3)/ecf_tb.sv > $(ECO_BUILD)/$(1)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_cells,$(ECO_BUILD)/$(1)/files.f,ecf_tb,$(ECO_SEED)) \
		+test=$(4) +period_ns=$(ECO_PERIOD) > $(ECO_BUILD)/$(1)/$(4).log 2>&1; \
	status=$$?; last=$$(grep '^BENCH ' $(ECO_BUILD)/$(1)/$(4).log | tail -1); \
	if [ $(5) = pass ]; then \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BUILD)/$(1)/$(4).log; then \
			echo "$(1) $(4): PASS"; \
		else \
			grep -v warning $(ECO_BUILD)/$(1)/$(4).log | tail -8; echo "$(1) $(4): FAIL, log in $(ECO_BUILD)/$(1)/$(4).log"; exit 1; \
		fi; \
	else \
		if grep -q '^BENCH FAIL' $(ECO_BUILD)/$(1)/$(4).log; then \
			echo "$(1) $(4): fails as it must: $$(grep '^BENCH FAIL' $(ECO_BUILD)/$(1)/$(4).log | cut -c1-150)"; \
		else \
			tail -5 $(ECO_BUILD)/$(1)/$(4).log; echo "$(1) $(4): FAIL, no BENCH FAIL line, log in $(ECO_BUILD)/$(1)/$(4).log"; exit 1; \
		fi; \
	fi
endef

define bench_target
$(1)-$(2): $(3)
	$$(call bench_run,$(1),$(4),$(5),$(2),$(6))
endef

$(foreach run,$(ECO_RUNS),$(eval $(call bench_target,eco-bench,$(run),eco-sources eco-models,$(ECO_BUILD)/rtl,$(ECO_BUILD)/tb,pass)))
$(foreach run,$(ECO_MASK_RUNS),$(eval $(call bench_target,eco-bench-unpatched,$(run),eco-sources eco-models,rtl,$(ECO_BUILD)/tb,fail)))
$(foreach run,$(RELEASE_RUNS),$(eval $(call bench_target,eco-bench-release,$(run),eco-models,rtl,tb,pass)))

.PHONY: eco-sources eco-models eco-model eco-bench eco-bench-unpatched-check eco-bench-release eco-synth \
	eco-synth-release eco-count eco-xprop $(addprefix eco-bench-,$(ECO_RUNS)) $(addprefix eco-bench-unpatched-,$(ECO_MASK_RUNS)) \
	$(addprefix eco-bench-release-,$(RELEASE_RUNS))

eco-sources: $(ECO_BUILD)/patched

eco-models:
	@mkdir -p $(ECO_BUILD)
	@tclsh tb/scan/flavors.tcl $(ECO_BUILD)/flavors.v $(SEQUENTIAL_MODELS)

eco-model: eco-sources
	@python3 $(ECO_BUILD)/model/ecf_model.py --selftest | tail -1

# the patched bench on the patched RTL
eco-bench: eco-model $(addprefix eco-bench-,$(ECO_RUNS))
	@echo "$(words $(ECO_RUNS)) passed, 0 failed"

# The patched bench must fail on release 1.1's RTL in every run that needs
# the mask.
eco-bench-unpatched-check: $(addprefix eco-bench-unpatched-,$(ECO_MASK_RUNS))

# release 1.1's own bench on its own RTL
eco-bench-release: $(addprefix eco-bench-release-,$(RELEASE_RUNS))
	@echo "$(words $(RELEASE_RUNS)) passed, 0 failed"

# four-state run of the patched top from reset
eco-xprop: eco-sources
	@$(MAKE) --no-print-directory xprop XPROP_BUILD=$(ECO_BUILD)/xprop \
		XPROP_RTL="$(addprefix $(ECO_BUILD)/,$(TILE_RTL) $(TOP_RTL))"

# synthesis of the patched top and of release 1.1's, by the flow's own rule,
# against the tile views in TILE_BUILD, which are taken as they are
ECO_SYNTH_BUILD ?= build/ecf_top_eco
ECO_SYNTH_RELEASE ?= build/eco_synth_release

eco-synth: eco-sources
	@$(MAKE) --no-print-directory top-synth TOP_BUILD=$(ECO_SYNTH_BUILD) TOP_RTL="$(addprefix $(ECO_BUILD)/,$(TOP_RTL))" \
		TOP_SDC=$(ECO_BUILD)/$(TOP_SDC) -o $(TILE_SLOW_LIB) -o $(TILE_LEF)

eco-synth-release:
	@$(MAKE) --no-print-directory top-synth TOP_BUILD=$(ECO_SYNTH_RELEASE) -o $(TILE_SLOW_LIB) -o $(TILE_LEF)

# logic that the patch adds, by clock domain and lane
eco-count: eco-synth eco-synth-release
	@python3 eco/logic_count.py $(ECO_SYNTH_RELEASE)/1_synth.v $(ECO_SYNTH_BUILD)/1_synth.v \
		| tee $(ECO_SYNTH_BUILD)/logic_count.txt

ifneq ($(ECO_LAYOUT_RULES),off)

# layout of release 1.2
# The stage starts from a copy of release 1.1's routed top (ECO_RELEASE, by
# default the top that this checkout builds) and builds the change from its
# spare cells. The checks read the ECO's patched SDC.
ECO_LAYOUT ?= $(ECO_SYNTH_BUILD)
ECO_RELEASE ?= $(TOP_BUILD)
ECO_TOP_RTL = $(addprefix $(ECO_BUILD)/,$(TOP_RTL))
eco_env = $(top_env) RESULTS=$(ECO_LAYOUT) SDC_FUNC=$(ECO_BUILD)/$(TOP_SDC) SDC_SHIFT=$(ECO_BUILD)/$(TOP_SHIFT_SDC)

$(ECO_LAYOUT)/0_start.odb: $(ECO_RELEASE)/6_final.odb
	@mkdir -p $(@D)
	@cp $(ECO_RELEASE)/6_final.odb $@
	@cp $(ECO_RELEASE)/6_final.def $(ECO_LAYOUT)/0_start.def
	@cp $(ECO_RELEASE)/6_final.v $(ECO_LAYOUT)/0_start.v

$(ECO_LAYOUT)/6_final.md5: $(ECO_LAYOUT)/0_start.odb flow/ecf_top_eco_tile_mask.tcl $(top_repair) $(ECO_BUILD)/patched FORCE
	$(call stamp,$(PNR_VERSION) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS))

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.md5
	@$(eco_env) $(call logged,$(PNR) flow/ecf_top_eco_tile_mask.tcl,$(ECO_LAYOUT)/6_final.log)
	@grep '^eco:' $(ECO_LAYOUT)/6_final.log
	@cat $(ECO_LAYOUT)/6_final.rpt

# The GDS is merged by the top's own rule, run on the ECO's folder in a make
# that leaves this section out, so that its rules do not stand in.
$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb
	@$(MAKE) --no-print-directory $@ TOP_BUILD=$(ECO_LAYOUT) ECO_LAYOUT_RULES=off -o $<

# The spare flops keep their names, so the stage's register map pairs them
# with the patched RTL's registers.
$(eval $(call equivalence,$(TOP),$(ECO_LAYOUT),6_final,$(ECO_TOP_RTL),scan_out,tools/equiv_top.yaml,$(TOP_SLOW_LIBS),$(ECO_LAYOUT)/eco_registers.map))

.PHONY: eco-start eco-route eco-gds eco-equiv
eco-start: $(ECO_LAYOUT)/0_start.odb
eco-route: $(ECO_LAYOUT)/6_final.odb
eco-gds: $(ECO_LAYOUT)/6_final.gds
# The check reads the patched synthesis, whose stages guide the proof.
eco-equiv: eco-synth $(ECO_LAYOUT)/6_final_equiv.pass

# the patched bench on the ECO netlist, with the tiles as RTL (their layout
# is release 1.1's and unchanged), and on release 1.1's netlist, where the
# runs that need the mask must fail
ECO_GATE_NETLIST ?= $(ECO_LAYOUT)/6_final.v
ECO_GATE_RELEASE ?= $(ECO_LAYOUT)/0_start.v

# $(call eco_gate_target,target,run,netlist,pass or fail)
define eco_gate_target
$(1): eco-sources
	@mkdir -p $(ECO_BUILD)/$(1)
	@tclsh tb/scan/flavors.tcl $(ECO_BUILD)/$(1)/flavors.v $(CELL_MODELS)
	@printf '%s\n' $(CELL_MODELS) $(ECO_BUILD)/$(1)/flavors.v $(TILE_RTL) $(3) \
		$(ECO_BUILD)/tb/ecf_tb_pkg.sv $(ECO_BUILD)/tb/ecf_tb.sv > $(ECO_BUILD)/$(1)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_cells,$(ECO_BUILD)/$(1)/files.f,ecf_tb,$(ECO_SEED)) \
		+test=$(2) +period_ns=$(ECO_PERIOD) > $(ECO_BUILD)/$(1)/run.log 2>&1; \
	status=$$$$?; last=$$$$(grep '^BENCH ' $(ECO_BUILD)/$(1)/run.log | tail -1); \
	if [ $(4) = pass ]; then \
		if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BUILD)/$(1)/run.log; then \
			echo "$(1): PASS"; \
		else \
			grep -v warning $(ECO_BUILD)/$(1)/run.log | tail -8; echo "$(1): FAIL, log in $(ECO_BUILD)/$(1)/run.log"; exit 1; \
		fi; \
	elif grep -q '^BENCH FAIL' $(ECO_BUILD)/$(1)/run.log; then \
		echo "$(1): fails as it must: $$$$(grep '^BENCH FAIL' $(ECO_BUILD)/$(1)/run.log | cut -c1-150)"; \
	else \
		tail -5 $(ECO_BUILD)/$(1)/run.log; echo "$(1): FAIL, no BENCH FAIL line, log in $(ECO_BUILD)/$(1)/run.log"; exit 1; \
	fi
endef

$(foreach run,$(ECO_RUNS),$(eval $(call eco_gate_target,eco-gate-$(run),$(run),$(ECO_GATE_NETLIST),pass)))
$(foreach run,$(ECO_MASK_RUNS),$(eval $(call eco_gate_target,eco-gate-release-$(run),$(run),$(ECO_GATE_RELEASE),fail)))

.PHONY: eco-gate eco-gate-release-check $(addprefix eco-gate-,$(ECO_RUNS)) $(addprefix eco-gate-release-,$(ECO_MASK_RUNS))
eco-gate: $(addprefix eco-gate-,$(ECO_RUNS))
	@echo "$(words $(ECO_RUNS)) passed, 0 failed"

eco-gate-release-check: $(addprefix eco-gate-release-,$(ECO_MASK_RUNS))


# checks of release 1.2 on the ECO's layout
# The top's own rules run on the ECO's folder, with the ECO's layout SDC, in
# a make that leaves this section out. The layout itself is not remade there.
ECO_FLAT_BUILD ?= build/flat_eco
ECO_SCAN_SIM_BUILD ?= build/scan_sim_eco
ECO_WORKLOAD_BUILD ?= build/workload_eco
ECO_HANDOFF_DIR ?= build/handoff_eco
ECO_MODEL_CHECK_DIR ?= build/model_check_eco
eco_layout_make = $(MAKE) --no-print-directory ECO_LAYOUT_RULES=off TOP_BUILD=$(ECO_LAYOUT) \
	TOP_SDC=$(ECO_LAYOUT)/ecf_top_func.sdc TOP_SHIFT_SDC=$(ECO_LAYOUT)/ecf_top_shift.sdc \
	-o $(ECO_LAYOUT)/6_final.odb -o $(ECO_LAYOUT)/6_final.gds

.PHONY: eco-flat-timing eco-scan-sim eco-workload eco-mutant-proof eco-tile-passes eco-figures eco-handoff eco-model-check eco-image eco-checks signoff-eco ci-eco

# flat timing through the twelve tiles of release 1.1 and the loop report
eco-flat-timing: $(ECO_LAYOUT)/6_final.odb
	@$(eco_layout_make) flat-timing FLAT_BUILD=$(ECO_FLAT_BUILD)

# the scan shift through every chain of the ECO netlist
eco-scan-sim: $(ECO_LAYOUT)/6_final.odb
	@$(eco_layout_make) scan-sim SCAN_SIM_BUILD=$(ECO_SCAN_SIM_BUILD)

# The workload bench probes the tiles' RTL hierarchy, so it runs on the
# patched RTL and bench (the RTL is equivalent to the ECO netlist by
# eco-equiv). The bench's own workload run on the ECO netlist is
# eco-gate-workload.
eco-workload: eco-sources
	@$(MAKE) --no-print-directory workload ECO_LAYOUT_RULES=off WORKLOAD_BUILD=$(ECO_WORKLOAD_BUILD) \
		TOP_RTL="$(ECO_TOP_RTL)" BENCH_DIR=$(ECO_BUILD)/tb

# The mutant proofs and the tile output check on the patched RTL. The
# survivors of the ECO's sign-off are release 1.1's, on lines that the patch
# leaves as they are.
eco-mutant-proof: eco-sources
	@$(MAKE) --no-print-directory mutant-proof ECO_LAYOUT_RULES=off MUTANT_RTL=$(ECO_BUILD)/rtl \
		MUTANT_BUILD=build/mutant_proof_eco

eco-tile-passes: eco-sources
	@$(MAKE) --no-print-directory tile-passes ECO_LAYOUT_RULES=off PASSES_BUILD=build/passes_eco \
		TOP_RTL="$(ECO_TOP_RTL)" BENCH_DIR=$(ECO_BUILD)/tb PASSES_RUNS="$(ECO_RUNS)"

# own target figures and the scan enable report on the ECO's layout
eco-figures: $(ECO_LAYOUT)/6_final.odb
	@$(eco_layout_make) target-figures FIGURES_BUILD=build/figures_eco
	@$(eco_layout_make) scan-enable-report SCAN_ENABLE_BUILD=build/scan_enable_eco FLAT_BUILD=$(ECO_FLAT_BUILD)

# hand-off views of release 1.2: the ECO top's, and the tile's of release 1.1
eco-handoff: $(ECO_LAYOUT)/6_final.gds
	@$(eco_layout_make) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-model-check: eco-handoff
	@$(eco_layout_make) model-check HANDOFF_DIR=$(ECO_HANDOFF_DIR) MODEL_CHECK_DIR=$(ECO_MODEL_CHECK_DIR)

# picture of the cells that the ECO took or added, for the run record
# The highlights need the GUI's selection, so the session runs with -gui.
ECO_IMAGE = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit

$(ECO_LAYOUT)/ecf_top_eco.png: $(ECO_LAYOUT)/6_final.odb flow/ecf_top_eco_image.tcl
	@DEF_FILE=$(ECO_LAYOUT)/6_final.def IMAGE_FILE=$@ ECO_CELLS=$(ECO_LAYOUT)/eco_cells.rpt LEF_FILES="$(TOP_LEFS)" \
	$(call logged,$(ECO_IMAGE) flow/ecf_top_eco_image.tcl,$(ECO_LAYOUT)/image.log)
	@grep '^eco image:' $(ECO_LAYOUT)/image.log

runs/ecf_top_eco.png: $(ECO_LAYOUT)/ecf_top_eco.png
	convert $< -resize x600 -colors 64 $@

eco-image: runs/ecf_top_eco.png

# the project's own checks of release 1.2
eco-checks: eco-bench eco-bench-unpatched-check eco-bench-release eco-xprop eco-equiv eco-gate eco-gate-release-check \
	eco-scan-sim eco-flat-timing eco-workload eco-mutant-proof eco-tile-passes eco-figures

# Release 1.2 from the committed files: release 1.1's layouts, the tile's
# sign-off (the ECO's configuration reads its report), the ECO stage, the
# full sign-off of the ECO's configuration, and the own checks.
signoff-eco: tile top
	$(SIGNOFF) signoff/ecf_tile.toml
	$(MAKE) --no-print-directory eco-synth eco-route eco-gds
	$(SIGNOFF) signoff/ecf_top_eco.toml
	$(MAKE) --no-print-directory eco-checks

# continuous integration of the ECO, after ci-flow has built release 1.1
ci-eco: ci-flow eco-sources
	$(SIGNOFF) signoff/ecf_top_eco.toml --only lock,design,bench,coverage --out $(CI_BUILD)/eco_function
	$(MAKE) --no-print-directory eco-bench eco-bench-unpatched-check eco-route eco-equiv eco-gate eco-gate-release-check \
		eco-scan-sim eco-mutant-proof eco-tile-passes

endif
