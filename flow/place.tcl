set from_stage 5_2_stitch
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The ports whose net meets one buffer: an input's only load, or an output's driver.
proc ports_with_buffers {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[is_buffered_port $bterm]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc is_buffered_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [get_property [get_lib_cells [$master getName]] is_buffer]
}

# Puts a buffer back on each of the named ports that has lost it, of the kind that most ports
# have, and names the ports.
proc restore_port_buffers {names} {
  set block [ord::get_db_block]
  set count [dict create]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {[is_buffered_port $bterm]} {
      dict incr count [[[[lindex [[$bterm getNet] getITerms] 0] getInst] getMaster] getName]
    }
  }
  set cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set restored {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {![is_buffered_port $bterm]} {
      insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -buffer_name port_buffer
      lappend restored $name
    }
  }
  puts "port buffers: [llength $restored] restored ([join $restored { }])"
}

# CLOCK GATES BESIDE THEIR REGISTERS
# Global placement leaves a clock gate by the logic of its enable, up to 110 um from the
# registers that it clocks, and the tree then reaches them from the gate over one long wire.
# Each gate farther than the level's bound from the centre of its registers is put there.
if {[info exists gate_distance]} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    if {!$loads} {
      continue
    }
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu $gate_distance]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "clock gates: $moved moved to the centre of their registers"
  detailed_placement
}

# CLOCK GATES OF SPREAD REGISTERS
# A gate whose registers span more than the level's bound (gate_split_span, half-perimeter
# of their places) is copied. Its registers are cut in two along their longer side, where two
# means along that side part them, and again while a part spans more than the bound; each
# part gets a gate of its own, at its centre, with the same clock, enable and scan enable.
# A copy is named after its gate with _copy and a number, and its output net likewise.
proc register_span {iterms} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  list [expr {$x1 - $x0}] [expr {$y1 - $y0}]
}
proc split_registers {iterms bound} {
  lassign [register_span $iterms] width height
  if {$width + $height <= $bound || [llength $iterms] < 16} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
  set keyed [lsort -integer -index 0 $keyed]
  # Two means along the side, from its ends.
  set low [lindex $keyed 0 0]
  set high [lindex $keyed end 0]
  for {set round 0} {$round < 20} {incr round} {
    set cut [expr {($low + $high) / 2.0}]
    set a {}; set b {}
    foreach pair $keyed { if {[lindex $pair 0] <= $cut} { lappend a [lindex $pair 0] } else { lappend b [lindex $pair 0] } }
    if {![llength $a] || ![llength $b]} break
    set low [expr {[tcl::mathop::+ {*}$a] / double([llength $a])}]
    set high [expr {[tcl::mathop::+ {*}$b] / double([llength $b])}]
  }
  set first {}; set second {}
  foreach pair $keyed { if {[lindex $pair 0] <= $cut} { lappend first [lindex $pair 1] } else { lappend second [lindex $pair 1] } }
  if {[llength $first] < 8 || [llength $second] < 8} {
    set half [expr {[llength $keyed] / 2}]
    set first [lmap pair [lrange $keyed 0 [expr {$half - 1}]] { lindex $pair 1 }]
    set second [lmap pair [lrange $keyed $half end] { lindex $pair 1 }]
  }
  concat [split_registers $first $bound] [split_registers $second $bound]
}
proc centre_of {iterms} {
  set sum_x 0; set sum_y 0
  foreach iterm $iterms { lassign [[$iterm getInst] getLocation] x y; incr sum_x $x; incr sum_y $y }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}
if {[info exists gate_split_span]} {
  set block [ord::get_db_block]
  set copies 0
  set split_gates 0
  set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {![llength $loads]} continue
    set parts [split_registers $loads [ord::microns_to_dbu $gate_split_span]]
    if {[llength $parts] < 2} continue
    incr split_gates
    $inst setLocation {*}[centre_of [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "GCLK" || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm $pin] connect [$iterm getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[centre_of $part]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock gates: $split_gates gates over $gate_split_span um split, $copies copies"
  global_connect
  detailed_placement
}

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs
set buffered_ports [ports_with_buffers]
# Ports that the functional mode holds by case analysis (the scan enable) are repaired with
# the level lifted, so that the repair sees their slew, which sign-off checks.
foreach {port value} $place_case_lifted {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin {*}$place_repair_options
foreach {port value} $place_case_lifted {
  set_case_analysis $value [get_ports $port]
}
detailed_placement

# SETUP REPAIR
# Clocks are ideal until the tree is built; the port budgets count from the registers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Setup repair may take out a port's buffer, and a port must meet a buffer, not logic.
restore_port_buffers $buffered_ports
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
