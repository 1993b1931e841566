source scripts/layout.tcl

# Every plain channel between macros is at most the specification's width and holds no cell.

# COLUMNS OF MACROS
# Macros of one kind that share a left edge form a column; the gap between vertical neighbours
# is a channel.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend columns "[[$inst getBBox] xMin] [[$inst getMaster] getName]" $inst
  }
}
set channels {}
dict for {left members} $columns {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
  foreach lower [lrange $members 0 end-1] upper [lrange $members 1 end] {
    set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$gap > 0} {
      lassign [box_microns [$lower getBBox]] x0 - x1 y0
      lappend channels [list "[$lower getName] to [$upper getName]" $gap $x0 $y0 $x1 [expr {$y0 + $gap}]]
    }
  }
}

# Side by side: macros whose rows overlap and that face each other across a narrow gap.
foreach {left members} $columns {
  foreach inst $members {
    lassign [box_microns [$inst getBBox]] ax0 ay0 ax1 ay1
    foreach {other_left others} $columns {
      foreach other $others {
        lassign [box_microns [$other getBBox]] bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        if {$gap > 0 && $gap <= 2 * $plain_channel_limit && $ay0 < $by1 && $by0 < $ay1} {
          lappend channels [list "[$inst getName] beside [$other getName]" $gap $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
      }
    }
  }
}

if {![llength $channels]} {
  check channels 0 "no channel between macros found"
}
foreach channel $channels {
  lassign $channel name gap x0 y0 x1 y1
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      incr inside
    }
  }
  check channel [expr {$gap <= $plain_channel_limit && $inside == 0}] \
    [format "%.2f um, %d cells, %s (limit %.0f um)" $gap $inside $name $plain_channel_limit]
}
finish
