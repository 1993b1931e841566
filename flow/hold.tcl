# HOLD LEFT OVER
# Hold repair leaves a few port paths whose smallest delay cell costs more setup than they have
# at the slow corner, because the flop's clock runs later than the mean at both corners. Each
# such pin gets one fast buffer in front of it, as long as its setup slack covers it. The
# target is a little above the margin, because extraction reads hold up to 3 ps worse than the
# global routes.
proc pad_hold {margin reserve buffer estimate} {
  set target [expr {$margin + 3}]
  for {set round 0} {$round < 3} {incr round} {
    set fixed 0
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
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
# until the next extraction, which reads hold on it short, never long.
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
