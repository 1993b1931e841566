set from_stage 8_1_eco
set corners {SS TT FF}
set tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set summary [open $reports/9_final_summary.rpt w]
proc figure {name value} {
  global summary
  puts $summary "$name $value"
  puts "figure $name $value"
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $flow_dir/9_final.odb
write_def $flow_dir/9_final.def
write_verilog -remove_cells $physical_cells $flow_dir/9_final.v

# EXTRACTION
# The platform has one set of rules, so every corner reads the same parasitics.
define_process_corner -ext_model_index $rcx_corner_index rules
# A level that the router left with markers is still extracted, so that its slack can be read;
# the markers themselves are counted in the final figures.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $flow_dir/9_final.spef
foreach scene $corners {
  read_spef -corner $scene $flow_dir/9_final.spef
}

# SLACK
# The worst path of each path group, and the worst of those.
proc worst {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
foreach scene $corners {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack -digits 1 > $reports/9_final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -digits 1 > $reports/9_final_hold_$scene.rpt
  figure setup_wns_${scene}_ps [worst max $scene]
  figure hold_wns_${scene}_ps [worst min $scene]
}
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack -format end > $reports/9_final_setup_ends.rpt
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack -format end > $reports/9_final_hold_ends.rpt
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# CONSTRAINTS AND LIMITS
check_setup -verbose > $reports/9_final_check_setup.rpt
# Endpoints that check_setup lists but that a set_max_delay bounds (the reset pins' first
# synchronizer stages) keep a timed path, as sign-off counts them.
set unconstrained 0
set in_list 0
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
foreach line [split $text \n] {
  if {[regexp {unconstrained} $line]} {
    set in_list 1
  } elseif {$in_list && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![llength [find_timing_paths -path_delay max -to $pin -group_path_count 1]]} {
      incr unconstrained
    }
  }
}
figure unconstrained_endpoints $unconstrained
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final_limits.rpt
figure limit_violations [sta::max_slew_violation_count]

# CLOCK SLEW
# Every input pin of the clock network at the typical corner, against sign-off's limit.
set worst_slew 0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  with_output_to_variable text [list report_slews -scenes TT -digits 2 $pin]
  foreach value [regexp -all -inline {\d+\.\d+} $text] {
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin [get_full_name $pin]
    }
  }
}
figure clock_slew_TT_ps $worst_slew
puts "clock: worst slew at TT $worst_slew ps at $worst_pin"

# CLOCK ARRIVAL AND PORT REGISTERS
# Each clock's mean arrival at its registers, and the registers that ports reach directly,
# against that mean at each corner.
report_clock_latency -digits 1 > $reports/9_final_latency.rpt
foreach scene $corners {
  report_clock_skew -scenes $scene -digits 1 >> $reports/9_final_skew.rpt
}
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports || [string match scan_* [get_full_name $port]]} {
    continue
  }
  set ends [expr {[get_property $port direction] eq "input"
                  ? [get_fanout -from $port -endpoints_only -only_cells]
                  : [get_fanin -to $port -startpoints_only -only_cells]}]
  foreach cell $ends {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    if {[get_property [get_property $cell liberty_cell] is_sequential] && ![get_property [get_property $cell liberty_cell] is_clock_gate]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}
set skew_report [open $reports/9_final_port_skew.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach scene {SS FF} {
    set mean [mean_clock_arrival $name $scene]
    set worst 0.0
    set count 0
    dict for {cell -} $port_registers {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $cell/CLK]]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set off [expr {abs(($early + $late) / 2 - $mean)}]
        set worst [expr {max($worst, $off)}]
        incr count
      }
    }
    puts $skew_report [format "%s %s mean %.1f ps, %d port registers, farthest %.1f ps from the mean" $name $scene $mean $count $worst]
    figure port_skew_${name}_${scene}_ps [format %.1f $worst]
    figure clock_mean_${name}_${scene}_ps [format %.1f $mean]
  }
}
close $skew_report

# LAYOUT
set markers 0
if {[file exists $reports/8_1_eco_drc.rpt]} {
  set file [open $reports/8_1_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
figure router_drc $markers

set unrouted 0
set open_supplies 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
figure unrouted_nets $unrouted
figure open_supply_pins $open_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Macros lie inside the core, fixed, and clear of each other.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set core [$block getCoreArea]
set bad_macros 0
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set overlaps 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr overlaps
    }
  }
  if {!$inside || $overlaps || ![$macro isFixed]} {
    puts "macro: [$macro getName] inside $inside, overlaps $overlaps, [$macro getPlacementStatus]"
    incr bad_macros
  }
}
figure illegal_macros $bad_macros
report_design_area

# SHIFT MODE
# The same parasitics with the shift constraints: both clocks from the tester at 4 ns.
read_sdc $shift_sdc
foreach scene {SS FF} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_final_shift_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_final_shift_hold_$scene.rpt
}
figure shift_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure shift_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
