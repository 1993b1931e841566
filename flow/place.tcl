set from_stage 5_2_stitch
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin {*}$place_repair_options
detailed_placement

# SETUP REPAIR
# Clocks are ideal until the tree is built; the port budgets count from the registers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack -format end > $reports/5_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/5_place_hold.rpt
report_design_area > $reports/5_place_area.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# SAVE
write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def
