# THREADS
THREADS := 8

# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -effort high

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# PICTURES
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# FLOW CHECK
# Reads the final figures and the router's tool's own log of each level.
FLOW_CHECK = tclsh tools/flow_check.tcl

# GDS
STREAM_RUN = klayout -zz -r

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# LAYOUT CHECKS
CHECK_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION RUNS
# $(call SIM_RANDOM_START,SEED): the design starts from random register contents drawn from SEED.
SIM_RUN = $(SIM_TOOL) sim
SIM_NETLIST_OPTIONS = -nospecify --threads $(THREADS)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module tarpon_tlb
