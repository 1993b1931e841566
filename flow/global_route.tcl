set from_stage 6_cts
set corners {SS FF}
set tree_built 1
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# CLOCK NETS FIRST
# A level may bound each clock net's routed length to a share over its pins' span
# (clock_route_stretch), so that the router takes the clock nets first and does not send them
# round the congestion.
if {[info exists clock_route_stretch] && $clock_route_stretch > 0} {
  set bounded 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getITermCount] < 2} {
      continue
    }
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set_net_routing -max_length [expr {$clock_route_stretch * $span + 10}] [get_nets [$net getName]]
    incr bounded
  }
  puts "clock: $bounded clock nets bounded to $clock_route_stretch times their span"
}

# GLOBAL ROUTE
global_route -verbose {*}$route_congestion -congestion_report_file $reports/7_groute_congestion.rpt
estimate_parasitics -global_routing
puts "global route, before repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# TOOL HOOK
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/${level}_global_route.tcl]} {
  source $::env(PNR_HOOKS)/${level}_global_route.tcl
}

# REPAIR ON GLOBAL ROUTES
# Each level names the repairs that it makes here (groute_repairs: design, setup, hold, pad).
# Setup repair pads hold as well. The buffer trees of the ports that a level names get none
# of that padding here, since the global routes' estimates of their registers' clocks are
# early at FF; the routed rounds pad them on extracted wires.
set kept_off {}
if {[info exists groute_hold_kept_off]} {
  foreach port $groute_hold_kept_off {
    set nets [list [get_nets -of_objects [get_ports $port]]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach pin [get_pins -quiet -of_objects [lindex $nets $index] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    lappend kept_off {*}$nets
  }
  set_dont_touch $kept_off
}
global_route -start_incremental
if {"design" in $groute_repairs} {
  repair_design
}
if {"setup" in $groute_repairs} {
  repair_timing -setup -setup_margin $setup_margin
}
if {"hold" in $groute_repairs} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
  source flow/hold.tcl
  pad_hold $hold_margin $hold_fix_setup_reserve $hold_fix_buffer {estimate_parasitics -global_routing}
} elseif {"pad" in $groute_repairs} {
  # Hold padding alone: a fast buffer in front of each end that misses hold on the global
  # routes and has the setup slack to carry it.
  source flow/hold.tcl
  pad_hold $hold_margin $hold_fix_setup_reserve $hold_fix_buffer {estimate_parasitics -global_routing}
}
if {[llength $kept_off]} {
  unset_dont_touch $kept_off
}
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$route_congestion -congestion_report_file $reports/7_groute_congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
foreach scene $corners {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_groute_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_groute_hold_$scene.rpt
}
report_wire_length -summary -global_route > $reports/7_groute_wire.rpt
# Slew and load on the global routes, with the ports that placement repairs free (the scan
# enable) free here too, as sign-off sees them.
foreach {port value} $place_case_lifted {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -violators > $reports/7_groute_limits.rpt
puts "global route: [sta::max_slew_violation_count] pins over the slew limit"
foreach {port value} $place_case_lifted {
  set_case_analysis $value [get_ports $port]
}
puts "global route, after repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# SAVE
write_guides $flow_dir/7_groute.guide
write_db $flow_dir/7_groute.odb
write_def $flow_dir/7_groute.def
