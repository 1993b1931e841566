set from_stage 5_place
source flow/load.tcl

# A global route of the placed level, to see whether the floorplan leaves room for the wires
# before the clock tree and routing stages exist. Only its guides are kept, for the congestion
# map, and it stands with overflow so that the map shows where.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $flow_dir/reports/5_place_congestion.rpt
write_guides $flow_dir/5_place.guide
