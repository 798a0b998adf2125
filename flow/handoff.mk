# views of both levels for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The top's abstract blocks every layer over the die, as the tile's does,
# and its obstructions are then cut back to the L.
TOP_ABSTRACT := -bloat_occupied_layers

corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

.PHONY: handoff model-check model-check-fault

# netlists, parasitics and the top's abstract
# Arguments: design, build folder, libraries, abstract options (top only),
# LEF files.
define handoff_views
$(HANDOFF_DIR)/$(1)_views.md5: $(2)/6_final.odb flow/handoff_views.tcl flow/handoff_abstract.tcl flow/port_net_names.tcl \
		flow/extract_corner.tcl FORCE
	$$(call stamp,$(PNR_VERSION) $(3) $(4) $(5) $(HANDOFF_CORNERS))

$(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1).pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef) \
		$(if $(4),$(HANDOFF_DIR)/$(1).lef) &: $(HANDOFF_DIR)/$(1)_views.md5
	@echo "hand-off netlists and parasitics of $(1)"
	@DESIGN=$(1) DATABASE=$(2)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) LIB_FILES="$(3)" LEF_FILES="$(5)" \
	SPEF_CORNERS="$(HANDOFF_CORNERS)" $(if $(4),ABSTRACT="$(4)") \
	$$(call logged,$$(PNR) flow/handoff_views.tcl,$(HANDOFF_DIR)/$(1)_views.log)
	@grep "^handoff:" $(HANDOFF_DIR)/$(1)_views.log

$(HANDOFF_DIR)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# stand-alone constraints, written resolved and read back on the netlist
# Arguments: design, build folder, libraries, mode, constraints.
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(4)_sdc.md5: $(2)/6_final.odb $(HANDOFF_DIR)/$(1)_slow.spef $(HANDOFF_DIR)/$(1).v $(5) \
		flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/port_net_names.tcl FORCE
	$$(call stamp,$(PNR_VERSION) $(3))

$(HANDOFF_DIR)/$(1)_$(4).sdc: $(HANDOFF_DIR)/$(1)_$(4)_sdc.md5
	@echo "hand-off constraints of $(1), $(4)"
	@DESIGN=$(1) DATABASE=$(2)/6_final.odb SPEF=$(HANDOFF_DIR)/$(1)_slow.spef LIB_FILES="$(3)" \
	SDC_FILE=$(5) OUTPUT=$$@ $$(call logged,$$(PNR) flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)_$(4)_sdc.log)
	@DESIGN=$(1) NETLIST=$(HANDOFF_DIR)/$(1).v LIB_FILES="$(3)" SDC_FILE=$$@ \
	$$(call logged,$$(PNR) flow/handoff_sdc_check.tcl,$(HANDOFF_DIR)/$(1)_$(4)_sdc_check.log)
	@grep -h "^handoff:" $(HANDOFF_DIR)/$(1)_$(4)_sdc.log $(HANDOFF_DIR)/$(1)_$(4)_sdc_check.log
endef

$(eval $(call handoff_views,$(TILE),$(TILE_BUILD),$(SLOW_LIBS),,$(LEF_FILES)))
$(eval $(call handoff_views,$(TOP),$(TOP_BUILD),$(TOP_SLOW_LIBS),$(TOP_ABSTRACT),$(TOP_LEFS)))
$(eval $(call handoff_sdc,$(TILE),$(TILE_BUILD),$(SLOW_LIBS),func,$(TILE_SDC)))
$(eval $(call handoff_sdc,$(TILE),$(TILE_BUILD),$(SLOW_LIBS),shift,constraints/$(TILE)_shift.sdc))
$(eval $(call handoff_sdc,$(TOP),$(TOP_BUILD),$(TOP_SLOW_LIBS),func,$(TOP_SDC)))
$(eval $(call handoff_sdc,$(TOP),$(TOP_BUILD),$(TOP_SLOW_LIBS),shift,$(TOP_SHIFT_SDC)))

# tile abstract, as the top's flow reads it
$(HANDOFF_DIR)/$(TILE).lef: $(TILE_BUILD)/views.source
	@grep -qx 6_final $< || { echo "views of $(TILE) come from $$(cat $<), not from the routed database"; exit 1; }
	@mkdir -p $(@D)
	cp $(TILE_LEF) $@

# timing views, one session a corner
# The driving cells are taken out of the constraints, because the model
# would count their delay into every arc. The sessions take a hook of their
# own, which times the database plainly, and read the hand-off parasitics of
# their corner, as flat timing does. The views that the tile's flow writes
# for the top are not handed over, because they hold the layout's sign-off
# aim and read the router's own extraction. That extraction spreads the load
# of a long port net along its wire, where the hand-off parasitics put most
# of it behind the wire's resistance, so at in_data[2] those views asked up
# to 10 ps more hold and 11 ps less setup. The top's views read the tile's
# hand-off views.
# Arguments: design, constraints.
define handoff_view_sdc
$(HANDOFF_DIR)/view/$(1)_func.sdc: $(2)
	@mkdir -p $$(@D)
	sed '/^ *set_driving_cell /d' $$< > $$@
	@! grep -n set_driving_cell $$@
endef

# Arguments: design, corner, database, kit libraries, views of blocks.
define handoff_view
$(HANDOFF_DIR)/$(1)_$(2)_lib.md5: $(3) $(HANDOFF_DIR)/view/$(1)_func.sdc $(HANDOFF_DIR)/$(1)_$(2).spef $(5) \
		flow/handoff_timing_view.tcl flow/port_net_names.tcl $(VIEW_HOOK) FORCE
	$$(call stamp,$(PNR_VERSION) $(4))

$(HANDOFF_DIR)/$(1)_$(2).lib: $(HANDOFF_DIR)/$(1)_$(2)_lib.md5
	@echo "timing view of $(1), $(2)"
	@DESIGN=$(1) DATABASE=$(3) CORNER=$(2) SDC_FILE=$(HANDOFF_DIR)/view/$(1)_func.sdc \
	SPEF=$(HANDOFF_DIR)/$(1)_$(2).spef CORNER_LIB_FILES="$(4) $(5)" PNR_HOOK=$(VIEW_HOOK) OUTPUT=$$@ \
	$$(call logged,$$(PNR) flow/handoff_timing_view.tcl,$(HANDOFF_DIR)/$(1)_$(2)_lib.log)
endef

$(eval $(call handoff_view_sdc,$(TILE),$(TILE_SDC)))
$(eval $(call handoff_view_sdc,$(TOP),$(TOP_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(TILE),$(corner),$(TILE_BUILD)/6_final.odb,\
	$(call corner_libs,$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(TOP),$(corner),$(TOP_BUILD)/6_final.odb,\
	$(call corner_libs,$(corner)),$(HANDOFF_DIR)/$(TILE)_$(corner).lib)))

# manifest
handoff_files = $(foreach design,$(TILE) $(TOP),$(addprefix $(HANDOFF_DIR)/$(design),.gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))
handoff_commit = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)

# The integration notes follow the list of files.
$(HANDOFF_DIR)/MANIFEST.rst: $(handoff_files) flow/handoff_manifest.tcl doc/integration.rst
	@tclsh flow/handoff_manifest.tcl $@ "$(handoff_commit)" doc/integration.rst $(TILE) $(TILE_BUILD)/6_final.odb \
		$(TOP) $(TOP_BUILD)/6_final.odb $(handoff_files)

handoff: $(HANDOFF_DIR)/MANIFEST.rst
	@cat $<

# timing model check
# Each view is compared at its corner with its database on the port paths.
# Both sides see the same port slew and load. The database is timed five
# ways: with the derates of the constraints (the reference, as flat timing
# does), with the flow's hook on top, the same with the input budgets of the
# constraints, with the hook alone, and plain.
MODEL_CHECK_DIR ?= build/model_check
MODEL_CHECK_CORNERS := slow typical fast
MODEL_CHECK_SLEW := 20
MODEL_CHECK_LOAD := 10
MODEL_CHECK_TOLERANCE := 5
model_timings := reference:derated: derated_aim:derated:hook: budget:derated:hook:budget aim::hook: nominal::

# Arguments: design, corner, libraries, hook.
define model_check
$(MODEL_CHECK_DIR)/$(1)_$(2).md5: $(HANDOFF_DIR)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_$(2).spef \
		$(HANDOFF_DIR)/$(1)_func.sdc $(4) flow/model_check.tcl flow/liberty_arcs.tcl flow/model_compare.tcl FORCE
	$$(call stamp,$(PNR_VERSION) $(3) $(MODEL_CHECK_SLEW) $(MODEL_CHECK_LOAD) $(MODEL_CHECK_TOLERANCE) $(model_timings))

$(MODEL_CHECK_DIR)/$(1)_$(2).rpt: $(MODEL_CHECK_DIR)/$(1)_$(2).md5
	@echo "timing model check of $(1), $(2)"
	@rm -f $(MODEL_CHECK_DIR)/$(1)_$(2)_*.tsv
	@$$(foreach timing,$(model_timings),$$(call model_session,$(1),$(2),$(3),$(4),database,$$(timing)) &&) true
	@$$(call model_session,$(1),$(2),$(3),,model,view::)
	@$$(call logged,tclsh flow/model_compare.tcl $$@.new $(MODEL_CHECK_TOLERANCE) \
		$(MODEL_CHECK_DIR)/$(1)_$(2)_view.tsv $(MODEL_CHECK_DIR)/$(1)_$(2)_reference.tsv \
		$$(foreach timing,$$(wordlist 2,5,$(model_timings)),$$(word 1,$$(subst :, ,$$(timing))) \
		$(MODEL_CHECK_DIR)/$(1)_$(2)_$$(word 1,$$(subst :, ,$$(timing))).tsv),$(MODEL_CHECK_DIR)/$(1)_$(2)_compare.log)
	@mv $$@.new $$@
endef

# one session: design, corner, libraries, hook, side, timing (name:derates:hook),
# and optionally another view and folder
model_session = SIDE=$(5) DESIGN=$(1) VIEW=$(or $(7),$(HANDOFF_DIR)/$(1)_$(2).lib) NETLIST=$(HANDOFF_DIR)/$(1).v \
	SPEF=$(HANDOFF_DIR)/$(1)_$(2).spef CORNER_LIB_FILES="$(3)" WORK=$(or $(8),$(MODEL_CHECK_DIR)) \
	PORT_SLEW=$(MODEL_CHECK_SLEW) PORT_LOAD=$(MODEL_CHECK_LOAD) CLOCK_SDC=$(HANDOFF_DIR)/$(1)_func.sdc \
	DERATE_SDC=$(if $(findstring :derated:,$(6)),$(HANDOFF_DIR)/$(1)_func.sdc) \
	HOOK=$(if $(findstring :hook:,$(6)),$(4)) BUDGET_SDC=$(if $(findstring :budget,$(6)),$(HANDOFF_DIR)/$(1)_func.sdc) \
	OUTPUT=$(or $(8),$(MODEL_CHECK_DIR))/$(1)_$(2)_$(firstword $(subst :, ,$(6))).tsv \
	$(call logged,$(PNR) flow/model_check.tcl,$(or $(8),$(MODEL_CHECK_DIR))/$(1)_$(2)_$(firstword $(subst :, ,$(6))).log)

$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call model_check,$(TILE),$(corner),$(call corner_libs,$(corner)),$(PNR_HOOK))))
$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call model_check,$(TOP),$(corner),$(call corner_libs,$(corner)) \
	$(HANDOFF_DIR)/$(TILE)_$(corner).lib,$(TOP_PNR_HOOK))))

model_reports = $(foreach design,$(TILE) $(TOP),$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/$(design)_$(corner).rpt))

# Every report is shown, and the check fails on any difference over the
# tolerance that none of the database's timings explains.
model-check: $(model_reports)
	@for report in $(model_reports); do echo "$$report"; sed -n '/^$$/q;p' $$report; tail -1 $$report; done
	@! grep -H '^unexplained: [1-9]' $(model_reports)

# bad inputs
# A view with one setup check made 50 ps later must leave unexplained
# figures, and a view cut short must stop the run. A constraint on a port
# that the netlist lacks must fail the read-back of the constraints.
MODEL_FAULT_DIR := $(MODEL_CHECK_DIR)/fault

model-check-fault: $(MODEL_CHECK_DIR)/$(TILE)_slow.rpt
	@mkdir -p $(MODEL_FAULT_DIR)
	@tclsh flow/model_check_fault.tcl $(HANDOFF_DIR)/$(TILE)_slow.lib $(MODEL_FAULT_DIR)/$(TILE)_slow.lib in_valid 50
	@$(call model_session,$(TILE),slow,$(SLOW_LIBS),,model,view::,$(MODEL_FAULT_DIR)/$(TILE)_slow.lib,$(MODEL_FAULT_DIR))
	@tclsh flow/model_compare.tcl $(MODEL_FAULT_DIR)/edited.rpt $(MODEL_CHECK_TOLERANCE) \
		$(MODEL_FAULT_DIR)/$(TILE)_slow_view.tsv $(MODEL_CHECK_DIR)/$(TILE)_slow_reference.tsv \
		$(foreach timing,$(wordlist 2,5,$(model_timings)),$(word 1,$(subst :, ,$(timing))) \
		$(MODEL_CHECK_DIR)/$(TILE)_slow_$(word 1,$(subst :, ,$(timing))).tsv) > $(MODEL_FAULT_DIR)/edited.log
	@grep -q '^unexplained: [1-9]' $(MODEL_FAULT_DIR)/edited.rpt \
		|| { echo "model check passed a view with an edited arc"; exit 1; }
	@echo "failed as expected: $$(grep -m1 UNEXPLAINED $(MODEL_FAULT_DIR)/edited.rpt)"
	@head -c 300000 $(HANDOFF_DIR)/$(TILE)_slow.lib > $(MODEL_FAULT_DIR)/cut.lib
	@if tclsh <(echo 'source flow/liberty_arcs.tcl; liberty_arcs $(MODEL_FAULT_DIR)/cut.lib') > $(MODEL_FAULT_DIR)/cut.log 2>&1; then \
		echo "model check read a view cut short"; exit 1; fi
	@echo "failed as expected: $$(head -1 $(MODEL_FAULT_DIR)/cut.log)"
	@sed 's/\[get_ports {in_valid}\]/[get_ports {in_absent}]/' $(HANDOFF_DIR)/$(TILE)_func.sdc > $(MODEL_FAULT_DIR)/absent.sdc
	@if DESIGN=$(TILE) NETLIST=$(HANDOFF_DIR)/$(TILE).v LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(MODEL_FAULT_DIR)/absent.sdc \
		$(PNR) flow/handoff_sdc_check.tcl > $(MODEL_FAULT_DIR)/absent.log 2>&1; then \
		echo "the read-back passed constraints on a missing port"; exit 1; fi
	@echo "failed as expected: $$(grep -m1 -o 'handoff: .*' $(MODEL_FAULT_DIR)/absent.log)"
