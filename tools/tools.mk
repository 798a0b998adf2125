THREADS ?= 8
export THREADS

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# synthesis
# Runs from the repository root with DESIGN, RESULTS, RTL_FILES, SDC_FILE,
# LIB_SLOW_FILES, LEF_FILES and DONT_USE in the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = EDA_NO_STAMP=1 gatesyn $(SYNTH_SCRIPT)

# place and route
# Takes one script. The layout stages source PNR_HOOK after their
# constraints.
PNR = EDA_NO_STAMP=1 laypnr -threads $(THREADS) -no_splash -no_init -exit
PNR_HOOK := tools/pnr_hook.tcl
export PNR_HOOK
TOP_PNR_HOOK := tools/pnr_hook_top.tcl
VIEW_HOOK := tools/pnr_hook_view.tcl

# clock tree bounds: $(call tree_bounds,skew,slew at the registers)
# The tree builder spends skew on timing unless a limit bounds it.
tree_bounds = -max_skew $(1) -max_slew $(2)

# simulation: $(call simulate,file list,top,seed)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# equivalence: $(call prove,job file)
prove = eqcheck --config $(1)

# equivalence: $(eval $(call equivalence,top,build folder,checkpoint,RTL,ports[,job,libraries]))
# Proves the checkpoint's netlist equal to the RTL, with scan held off. The
# named outputs are taken off the reference and off a copy of the netlist.
# The job and the libraries default to the tile's.
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real build folder (cd -P, resolved when the recipe runs)
# with its inputs one level down.
EQUIV_JOB := tools/equiv.yaml
comma := ,

define equivalence
$(2)/$(3)_equiv.md5: $(2)/$(3).odb $(4) $(or $(6),$(EQUIV_JOB)) FORCE
	$$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(or $(7),$(SLOW_LIBS)) $(5))

$(2)/$(3)_equiv.pass: $(2)/$(3)_equiv.md5
	@echo "equivalence of $(1)"
	@rm -rf $(2)/equiv && mkdir -p $(2)/equiv/in
	@$$(call logged,EDA_NO_STAMP=1 gatesyn ref --top $(1) $$(addprefix --lib ,$(or $(7),$(SLOW_LIBS))) \
		$$(addprefix --remove-port ,$(5)) -o $(2)/equiv/in/reference.v $(4),$(2)/equiv/reference.log)
	@PORTS="$(5)" perl -0pe 'for my $$$$port (split " ", $$$$ENV{PORTS}) { s/\A(module \S+ \([^;]*?)(\s*$$$$port,|,\s*$$$$port(?=\)))/$$$$1/; s/^ *output (\[\d+:0\] )?$$$$port;/ wire $$$$1$$$$port;/m }' \
		$(2)/$(3).v > $(2)/equiv/in/netlist.v
	@cp -r $(2)/1_synth_stages $(2)/equiv/in/stages
	@{ cat $(or $(6),$(EQUIV_JOB)); echo "liberty_files: [$$(subst $$(eval) ,$$(comma) ,$$(realpath $(or $(7),$(SLOW_LIBS))))]"; \
		echo "threads: $(THREADS)"; } > $(2)/equiv/job.yaml
	@cd $(2)/equiv && cd -P . && $$(call logged,$$(call prove,job.yaml),prove.log)
	@tail -1 $(2)/equiv/prove.log
	@touch $$@
endef
