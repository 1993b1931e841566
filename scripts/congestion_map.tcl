# Global-route demand across the top's spine and channels, from the saved route guides.
# Usage: tclsh scripts/congestion_map.tcl GUIDE_FILE. Track counts include the supply straps.
set level tarpon_tlb
set corner SS
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set guide_file [lindex $argv 0]
set dbu 1000.0

# CUT LINES
# Vertical layers are counted across horizontal lines, horizontal layers across vertical ones.
# Over the banks only M7 is free, because the bank's abstract blocks M1 to M6.
set pitch {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set spine_left [expr {$core_margin + $bank_width}]
set spine_right [expr {$spine_left + $spine_width}]
set core_right [expr {$die_width - $core_margin}]
set mouth [expr {$core_margin + $south_band}]
set cuts {}
lappend cuts [list "spine mouth" across $mouth $spine_left $spine_right {M3 M5 M7}]
for {set pair 0} {$pair < 4} {incr pair} {
  set bottom [expr {$mouth + $pair * ($bank_height + $pair_channel)}]
  lappend cuts [list "spine at pair $pair" across [expr {$bottom + $bank_height / 2}] $spine_left $spine_right {M3 M5 M7}]
  lappend cuts [list "over west bank $pair" across [expr {$bottom + $bank_height / 2}] $core_margin $spine_left {M7}]
  if {$pair < 3} {
    set channel_bottom [expr {$bottom + $bank_height}]
    set channel_top [expr {$channel_bottom + $pair_channel}]
    lappend cuts [list "channel $pair, west" along [expr {$core_margin + $bank_width / 2}] $channel_bottom $channel_top {M2 M4 M6}]
    lappend cuts [list "channel $pair, east" along [expr {$spine_right + $bank_width / 2}] $channel_bottom $channel_top {M2 M4 M6}]
  }
}
lappend cuts [list "spine top" across [expr {$die_height - $core_margin - $north_band}] $spine_left $spine_right {M3 M5 M7}]

# GUIDES
# A net's guides overlap, so each net counts once a cut and layer.
set file [open $guide_file]
set boxes {}
set net ""
foreach line [split [read $file] \n] {
  if {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    if {[dict exists $pitch $layer]} {
      dict lappend boxes $layer [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $net]
    }
  } elseif {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  }
}
close $file

# Each cut line is moved onto the nearest gcell edge, so that a guide that ends in the gcell at
# the line is not taken for a wire across it. The gcell is the smallest guide seen.
set gcell 1e9
foreach layer [dict keys $boxes] {
  foreach box [lrange [dict get $boxes $layer] 0 999] {
    lassign $box x0 y0 x1 y1 -
    set gcell [expr {min($gcell, $x1 - $x0, $y1 - $y0)}]
  }
}
proc on_edge {value} {
  expr {round($value / $::gcell) * $::gcell}
}

# REPORT
puts [format "%-22s %-6s %8s %8s %6s" cut layer wires tracks use]
foreach cut $cuts {
  lassign $cut name way at from to layers
  set at [on_edge $at]
  foreach layer $layers {
    set crossing {}
    foreach box [expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}] {
      lassign $box x0 y0 x1 y1 net
      if {($way eq "across" && $y0 < $at && $y1 > $at && $x1 > $from && $x0 < $to)
          || ($way eq "along" && $x0 < $at && $x1 > $at && $y1 > $from && $y0 < $to)} {
        dict set crossing $net 1
      }
    }
    set wires [dict size $crossing]
    set tracks [expr {int(($to - $from) / [dict get $pitch $layer])}]
    puts [format "%-22s %-6s %8d %8d %5.0f%%" $name $layer $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
}
