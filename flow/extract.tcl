set from_stage $::env(STAGE)
set tree_built 1
source flow/load.tcl

# The stage after reads these parasitics with the routed database, whose patches an extraction
# in its own session would drop.
define_process_corner -ext_model_index $rcx_corner_index rules
# A level that the router left with markers is still extracted, so that its slack can be read;
# the markers themselves are counted in the final figures.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $flow_dir/$from_stage.spef
