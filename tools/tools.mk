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

# simulation: $(call simulate,file list,top,seed)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# equivalence: $(call prove,job file)
prove = eqcheck --config $(1)

# equivalence reference: $(call reference,top,output,removed ports,sources)
# The reference keeps the RTL's words unoptimised. Ports that the layout
# rewires are taken off it.
reference = EDA_NO_STAMP=1 gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) \
	$(addprefix --remove-port ,$(3)) -o $(2) $(4)
EQUIV_JOB := tools/equiv.yaml
