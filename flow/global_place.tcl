set from_stage 4_scan
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SAVE
write_db $flow_dir/5_1_global.odb
write_def $flow_dir/5_1_global.def
