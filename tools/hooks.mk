# HOOKS
# Steps that only the router's own tool offers stand in tools/hooks, one file for a level and a
# stage (LEVEL_STAGE.tcl). The stage script sources its file if there is one, and the stage's
# inputs include it.
export PNR_HOOKS := tools/hooks
