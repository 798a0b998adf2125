# checks of the project's own, and the continuous integration run

CI_BUILD := build/ci
SIGNOFF := signoff run

check_env = LEF_FILES="$(1)" LEVEL=$(2) STAGE=$(3) DEF=$(4) UTILIZATION=$(5) \
	CHAINS=$(6) CHAIN_LENGTH=$(7) MAX_LAYER=$(8) PIN_PLAN=$(TOP_PIN_PLAN)

define run_check
	@$(1) $(call logged,$(PNR) flow/check_targets.tcl,$(2))
	@grep -E "^(pass|open|FAIL|note|TARGETS)" $(2)
endef

.PHONY: ci ci-function ci-mutants ci-flow ci-early ci-sim check-targets check-flow signoff pin-plan-fault

# floorplan and scan targets
# Utilization is printed for both levels at placement and after the last
# repair. The tile is judged at its floorplan and the top after routing.
# The top's pins are held to the pin plan from the pin stage on.
check-targets: $(TILE_BUILD)/6_final.odb $(TOP_BUILD)/2_2_pins.odb $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/6_final.odb
	$(call run_check,$(call check_env,$(LEF_FILES),tile,floorplan,$(TILE_BUILD)/2_floorplan.def,$(TILE_UTILIZATION),$(TILE_CHAINS),$(TILE_CHAIN_LENGTH),M6),$(TILE_BUILD)/check_floorplan.log)
	$(call run_check,$(call check_env,$(LEF_FILES),tile,placed,$(TILE_BUILD)/4_place.def,$(TILE_UTILIZATION),$(TILE_CHAINS),$(TILE_CHAIN_LENGTH),M6),$(TILE_BUILD)/check_placed.log)
	$(call run_check,$(call check_env,$(LEF_FILES),tile,routed,$(TILE_BUILD)/6_final.def,$(TILE_UTILIZATION),$(TILE_CHAINS),$(TILE_CHAIN_LENGTH),M6),$(TILE_BUILD)/check_routed.log)
	$(call run_check,$(call check_env,$(LEF_FILES) $(TILE_LEF),top,pins,$(TOP_BUILD)/2_2_pins.def,$(TOP_UTILIZATION),13,$(TOP_CHAIN_LENGTH),M7),$(TOP_BUILD)/check_pins.log)
	$(call run_check,$(call check_env,$(LEF_FILES) $(TILE_LEF),top,placed,$(TOP_BUILD)/4_place.def,$(TOP_UTILIZATION),13,$(TOP_CHAIN_LENGTH),M7),$(TOP_BUILD)/check_placed.log)
	$(call run_check,$(call check_env,$(LEF_FILES) $(TILE_LEF),top,routed,$(TOP_BUILD)/6_final.def,$(TOP_UTILIZATION),13,$(TOP_CHAIN_LENGTH),M7),$(TOP_BUILD)/check_routed.log)

# bad inputs
# Copies of the pin stage's DEF with one pin a track along its edge and
# with that pin gone, and a plan without it, must each fail the pin plan
# check.
PIN_PLAN_FAULT := $(TOP_BUILD)/pin_plan_fault
PIN_PLAN_MOVED := clu_bx0
pin_plan_check = $(call check_env,$(LEF_FILES) $(TILE_LEF),top,pins,$(1),$(TOP_UTILIZATION),13,$(TOP_CHAIN_LENGTH),M7) \
	PIN_PLAN=$(2) $(PNR) flow/check_targets.tcl

pin-plan-fault: $(TOP_BUILD)/2_2_pins.odb
	@mkdir -p $(PIN_PLAN_FAULT)
	@LEF_FILES="$(LEF_FILES) $(TILE_LEF)" DEF=$(TOP_BUILD)/2_2_pins.def MOVED_PIN=$(PIN_PLAN_MOVED) FAULT=$(PIN_PLAN_FAULT) \
		$(call logged,$(PNR) flow/pin_plan_fault.tcl,$(PIN_PLAN_FAULT)/copies.log)
	@$(call flat_expect_failure,$(call pin_plan_check,$(PIN_PLAN_FAULT)/moved.def,$(TOP_PIN_PLAN)),$(PIN_PLAN_FAULT)/moved.log,1 moved: $(PIN_PLAN_MOVED) at)
	@$(call flat_expect_failure,$(call pin_plan_check,$(PIN_PLAN_FAULT)/missing.def,$(TOP_PIN_PLAN)),$(PIN_PLAN_FAULT)/missing.log,1 missing from the layout: $(PIN_PLAN_MOVED))
	@grep -v '^$(PIN_PLAN_MOVED) ' $(TOP_PIN_PLAN) > $(PIN_PLAN_FAULT)/plan.tsv
	@$(call flat_expect_failure,$(call pin_plan_check,$(TOP_BUILD)/2_2_pins.def,$(PIN_PLAN_FAULT)/plan.tsv),$(PIN_PLAN_FAULT)/plan.log,1 missing from the plan: $(PIN_PLAN_MOVED))

# slack and router violations of the flow's last stage at each level
check-flow:
	tclsh flow/check_flow.tcl \
		flow_tile_slow_wns $(TILE_BUILD)/6_final.rpt \
		flow_tile_fast_hold $(TILE_BUILD)/6_final.rpt \
		flow_tile_slow_hold $(TILE_BUILD)/6_final.rpt \
		flow_tile_route_drc $(TILE_BUILD)/6_final_drc.rpt \
		flow_top_placement_wns $(TOP_BUILD)/4_place.rpt \
		flow_top_func_slow_wns $(TOP_BUILD)/6_final.rpt \
		flow_top_func_fast_wns $(TOP_BUILD)/6_final.rpt \
		flow_top_func_slow_hold $(TOP_BUILD)/6_final.rpt \
		flow_top_func_fast_hold $(TOP_BUILD)/6_final.rpt \
		flow_top_shift_slow_hold $(TOP_BUILD)/6_final.rpt \
		flow_top_shift_fast_hold $(TOP_BUILD)/6_final.rpt \
		flow_top_route_drc $(TOP_BUILD)/6_final_drc.rpt

# signoff's function checks
ci-function:
	$(SIGNOFF) signoff/ecf_top.toml --only lock,design,bench,coverage --out $(CI_BUILD)/top_function
	$(SIGNOFF) signoff/ecf_tile.toml --only lock,design,coverage --out $(CI_BUILD)/tile_function

ci-mutants:
	$(SIGNOFF) signoff/ecf_top.toml --only mutants --out $(CI_BUILD)/top_mutants

# the flow at full size through detailed routing, and the equivalence of the
# last netlist of each level
ci-flow: tile top tile-equiv top-equiv

# constraints and taps on the placed databases
ci-early: ci-flow
	$(SIGNOFF) signoff/ecf_tile.toml --early $(TILE_BUILD)/4_place.def --out $(CI_BUILD)/tile_early
	$(SIGNOFF) signoff/ecf_top.toml --early $(TOP_BUILD)/4_place.def --out $(CI_BUILD)/top_early

# scan shift through every chain, the four-state run from reset, flat
# timing with the loop report, the sustained workload, the proofs of the
# mutant survivors, the scan enable trees and the hold cell count, each with
# the broken input that it must fail on, and the own target figures
ci-sim: ci-flow
	$(MAKE) --no-print-directory xprop xprop-broken-check scan-sim scan-sim-broken-check flat-timing flat-timing-fault \
		workload workload-broken-check mutant-proof tile-passes tile-passes-broken-check bench-broken-check target-figures \
		scan-enable-report scan-enable-report-broken-check hold-cells hold-cells-fault pin-plan-fault

ci: ci-function ci-mutants ci-flow ci-early ci-sim check-targets check-flow

# full sign-off of every level, the tile first because the top reads its
# report, and the project's own checks
signoff: tile top top-views
	$(SIGNOFF) signoff/ecf_tile.toml
	$(SIGNOFF) signoff/ecf_top.toml
	$(MAKE) --no-print-directory scan-sim xprop flat-timing workload mutant-proof tile-passes target-figures check-targets \
		check-flow scan-enable-report hold-cells
