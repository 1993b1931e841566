# HOLD LEFT OVER
# Hold repair leaves a few port paths whose smallest delay cell costs more setup than they have
# at the slow corner, because the flop's clock runs later than the mean at both corners. Each
# such pin gets one fast buffer in front of it, as long as its setup slack covers it. The
# target is a little above the margin, because extraction reads hold up to 3 ps worse than the
# global routes.
proc pad_hold {margin reserve buffer estimate {count 200}} {
  set target [expr {$margin + 3}]
  for {set round 0} {$round < 3} {incr round} {
    set fixed 0
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count $count -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if {![llength $setup_paths]} {
        continue
      }
      set setup [tcl::mathfunc::min {*}[lmap each $setup_paths { get_property $each slack }]]
      if {[get_property $path slack] < $target && $setup > $reserve} {
        insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name hold_fix -net_name hold_fix
        incr fixed
      }
    }
    puts "hold: $fixed pins buffered in round $round"
    if {!$fixed} {
      break
    }
    {*}$estimate
  }
}

# HOLD DELAY IN HAND
# Hold padding is placed on estimates, and the extracted routes can show more hold slack than
# the padding needed, which the slow corner then pays on setup. For each end that misses setup,
# the padding cells on its worst path are taken out one at a time, nearest the end first,
# where the worst hold slack through the cell, less the cell's own delay at the fast corner,
# keeps the margin. Timing is updated after each one, and a joined net has no parasitics
# until the next extraction.
proc release_hold {margin} {
  set released 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    while {1} {
      set current [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
      if {[get_property $current slack] >= 0} {
        break
      }
      set candidate ""
      foreach point [lreverse [get_property $current points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp {^hold} [get_full_name $cell]] || ![string match BUF* [get_property $cell ref_name]]} {
          continue
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set fast 0
        foreach edge {rise fall} {
          set fast [expr {max($fast, [get_property $pin arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
        }
        if {[get_property $pin slack_min] - $fast >= $margin} {
          set candidate [get_full_name $cell]
          break
        }
      }
      if {$candidate eq ""} {
        break
      }
      remove_buffers $candidate
      incr released
    }
  }
  puts "hold: $released padding cells taken out"
  return $released
}

# SLOW EDGES LEFT OVER
# The load pins over their slew limit, with the ports that the constraints hold by case
# analysis free, as sign-off reads them.
proc slow_load_pins {lifted} {
  foreach {port value} $lifted {
    unset_case_analysis [get_ports $port]
  }
  with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
  foreach {port value} $lifted {
    set_case_analysis $value [get_ports $port]
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin direction] eq "input" && $name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}

# The routed long nets that still break the slew limit detour through the crowded rows at the
# south band's top and the spine's mouth, at two to four times their span. Each such net gets
# one buffer halfway between its driver and the centre of its slow loads, which it drives.
proc buffer_slow_loads {buffer lifted} {
  set block [ord::get_db_block]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set groups [dict create]
  foreach name [slow_load_pins $lifted] {
    set iterm [$block findITerm $name]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name loads} $groups {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    lassign [halfway $driver_x $driver_y $load_x $load_y $macro_boxes] x y
    set pins [lmap load $loads { get_pins [$load getName] }]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] -buffer_name slew_fix -net_name slew_fix
  }
  puts "slew: [dict size $groups] nets buffered"
}

# The point halfway along a net's route from driver to load, taken along the leg that runs
# clear of the macros: first upright, then across, or the other way round.
proc halfway {x0 y0 x1 y1 boxes} {
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  set dx [expr {$x1 >= $x0 ? 1 : -1}]
  set dy [expr {$y1 >= $y0 ? 1 : -1}]
  set upright [expr {$half <= abs($y1 - $y0) ? [list $x0 [expr {$y0 + $dy * $half}]] : [list [expr {$x0 + $dx * ($half - abs($y1 - $y0))}] $y1]}]
  set across [expr {$half <= abs($x1 - $x0) ? [list [expr {$x0 + $dx * $half}] $y0] : [list $x1 [expr {$y0 + $dy * ($half - abs($x1 - $x0))}]]}]
  foreach point [list $upright $across] {
    lassign $point x y
    set clear 1
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set clear 0
      }
    }
    if {$clear} {
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
}

