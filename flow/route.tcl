set from_stage 7_groute
set corners {SS FF}
set tree_built 1
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1

# ANTENNAS
check_antennas -report_file $reports/8_route_antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# SAVE
write_db $flow_dir/8_route.odb
write_def $flow_dir/8_route.def
