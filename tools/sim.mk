SIM_THREADS ?= 4

# simulation with the kit's cell models: $(call simulate_cells,file list,top,seed)
# The models run without their specify blocks, at zero delay.
simulate_cells = poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	-f $(1) --top $(2) --seed $(3)

# netlist of a database: DB and NETLIST in the environment
NETLIST_WRITER = EDA_NO_STAMP=1 laypnr -threads $(SIM_THREADS) -no_splash -no_init -exit

# RTL simulation that writes the switching activity of one scope as SAIF:
# $(call simulate_activity,file list,top,seed,SAIF file,scope)
simulate_activity = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	-f $(1) --top $(2) --seed $(3) --activity $(4) --activity-scope $(5)
