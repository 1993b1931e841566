set from_stage $::env(STAGE)
set corners {SS FF}
set tree_built 1
source flow/load.tcl
source flow/hold.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach scene $corners {
  read_spef -corner $scene $flow_dir/$from_stage.spef
}

# ROUTED TIMING
# The worst path of each path group, and the worst of those.
proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  expr {[llength $paths] ? [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] : 0}
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# ROUND SETTINGS
# A level may name a buffer for long routed nets over the slew limit (eco_slew_buffer), a
# smaller hold margin for the first round (eco_first_margin), and a hold margin that the last
# round keeps where setup leaves room (eco_last_margin).
foreach {name value} {eco_slew_buffer {} eco_first_margin {} eco_last_margin {}} {
  if {![info exists $name]} {
    set $name $value
  }
}

# The first round may keep a smaller hold margin when it takes padding out, since the second
# round pads again on the extracted wires.
if {$from_stage eq "8_route" && $eco_first_margin ne ""} {
  set release_margin $eco_first_margin
  set eco_hold_margin $eco_first_margin
}

# The last round (ROUND=last) mends ends that miss hold, with fast buffers in front of their
# own pins even where that costs setup, and slew, and repairs no setup. The second round's
# routing moves clock wires of its neighbours: on one run the SM request registers' clock came
# 9 ps later at FF. It also moves the reference register of the port budgets, so the last round
# takes out padding that hold no longer needs as well: on one run SM request inputs that
# missed setup by 43 ps at SS kept 38 ps of hold slack at FF on the second round's wires.
set last_round [expr {[info exists ::env(ROUND)] && $::env(ROUND) eq "last"}]
if {$last_round} {
  set eco_hold_margin 0
}

# REPAIR ROUND
# Where the extracted routes miss: padding that hold does not need is taken out of the ends
# that miss setup, hold is repaired wherever it misses, and setup only by no more than a
# round can close. The changed cells are placed, their nets routed again, and the rows
# filled anew. A setup miss beyond that reach is left for the run records and signoff/pending.
set setup [worst max]
set hold [worst min]
set repair_setup [expr {$setup < 0 && $setup >= -$eco_reach}]
if {$setup < -$eco_reach} {
  puts [format "routed: a setup miss of %.1f ps is beyond a repair round (%d ps)" $setup $eco_reach]
}
set slow_pins [slow_load_pins $place_case_lifted]
puts "routed: [llength $slow_pins] pins over the slew limit"
set pad_last [expr {$last_round && $eco_last_margin ne "" && $hold < $eco_last_margin + 3}]
set repaired [expr {$setup < 0 || $hold < $eco_hold_margin || $pad_last || ($eco_slew_buffer ne "" && [llength $slow_pins])}]
if {$repaired} {
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    release_hold $release_margin
  }
  # New cells have no parasitics until the next extraction, so hold is repaired only to the
  # level's ECO margin (zero unless its settings name more), a fast buffer needs twice the
  # usual setup reserve, and setup is repaired a few ps past zero.
  if {$hold < $eco_hold_margin && $last_round} {
    pad_hold 0 -1e9 $hold_fix_buffer {} 5000
  } elseif {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
    pad_hold $eco_hold_margin [expr {2 * $hold_fix_setup_reserve}] $hold_fix_buffer {}
  }
  if {$pad_last} {
    pad_hold $eco_last_margin $hold_fix_setup_reserve $hold_fix_buffer {}
  }
  if {$repair_setup && !$last_round} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$eco_slew_buffer ne ""} {
    buffer_slow_loads $eco_slew_buffer $place_case_lifted
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/8_1_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  puts [format "repaired: setup %.1f ps, hold %.1f ps (timed on the parasitics from before)" [worst max] [worst min]]
}
if {!$repaired && $from_stage eq "8_route" && [file exists $reports/8_route_drc.rpt]} {
  file copy -force $reports/8_route_drc.rpt $reports/8_1_eco_drc.rpt
}

# SAVE
write_db $flow_dir/8_1_eco.odb
write_def $flow_dir/8_1_eco.def
