set from_stage 5_place
source flow/load.tcl

# A global route of the placed level, saved nowhere, to see whether the floorplan leaves room
# for the wires before the clock tree and routing stages exist.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $flow_dir/reports/5_place_congestion.rpt
