# A level's timing views are timed without the port driver, which the level above replaces with
# its own cells.
set timing_view 1
set from_stage 9_final
set tree_built 1
source flow/load.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/$level.lef
} else {
  read_spef $flow_dir/9_final.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $flow_dir/${level}_$corner.lib
}
