# SIMULATOR OPTIONS
# Beside SIM_RUN and SIM_NETLIST_OPTIONS of tools.mk, kept apart so that the layout stages,
# which depend on tools.mk, don't run again when only a simulation option changes.
SIM_TOP = --top
SIM_NETLIST_OPTIONS += --build-threads $(THREADS)
