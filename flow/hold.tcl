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
