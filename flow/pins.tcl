# Ports of each group in order along one die edge, from one place to another (microns along
# the edge), each bus from bit 0 up, on the layer's tracks at the widest spacing that fits.
proc place_pin_groups {edge layer from to groups gap} {
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # ORDER
  set ordered {}
  foreach {group fields} $groups {
    set members {}
    foreach field $fields {
      set bits {}
      foreach bterm [$block getBTerms] {
        if {[regexp "^${field}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
          lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
      }
      if {![llength $bits]} {
        error "pin group $group: no port $field"
      }
      foreach bit [lsort -integer -index 0 $bits] {
        lappend members [lindex $bit 1]
      }
    }
    lappend ordered $members
  }
  set count [llength [concat {*}$ordered]]

  # TRACKS
  set across [expr {$edge in {left right} ? "getGridY" : "getGridX"}]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] $across]
  set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
  set step [expr {$to > $from ? 1 : -1}]
  set span [expr {abs($to - $from) - $gap * ([llength $ordered] - 1)}]
  set pitch [expr {floor($span / $count / $track_pitch) * $track_pitch}]
  if {$pitch < $track_pitch} {
    error "$count pins don't fit on $edge between $from and $to"
  }
  set gap_tracks [expr {ceil($gap / $track_pitch) * $track_pitch}]
  set at [expr {$track_origin + ceil(($from - $track_origin) / $track_pitch) * $track_pitch}]
  if {$step < 0} {
    set at [expr {$track_origin + floor(($from - $track_origin) / $track_pitch) * $track_pitch}]
  }

  # PLACE
  set edge_x [expr {$edge eq "left" ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]
  set edge_y [expr {$edge eq "bottom" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]
  foreach members $ordered {
    foreach name $members {
      set location [expr {$edge in {left right} ? [list $edge_x $at] : [list $at $edge_y]}]
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set at [expr {$at + $step * $pitch}]
    }
    set at [expr {$at + $step * $gap_tracks}]
  }
  puts "pins: $count on the $edge edge on $layer, $pitch um apart"
  return $count
}
