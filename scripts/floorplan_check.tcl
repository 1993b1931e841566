source scripts/layout.tcl
set die [box_microns [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set middle [expr {($die_left + $die_right) / 2}]

# UTILIZATION
if {$level eq "tlb_bank"} {
  set percent [utilization_percent]
  check utilization [expr {abs($percent - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% (target %.0f%%)" $percent $utilization_target]
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    if {$cx0 < $mx1 + $macro_halo && $cx1 > $mx0 - $macro_halo && $cy0 < $my1 + $macro_halo && $cy1 > $my0 - $macro_halo} {
      incr intruders
      break
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PIN SIDES
# Bank: every pin on the spine (east) edge. Top: SM ports south, walk and APB ports north.
proc side_of {bterm} {
  global die_left die_bottom die_right die_top
  set box [box_microns [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
  lassign $box x0 y0 x1 y1
  foreach {side distance} [list west [expr {$x0 - $die_left}] east [expr {$die_right - $x1}] \
                                south [expr {$y0 - $die_bottom}] north [expr {$die_top - $y1}]] {
    if {$distance < 0.001} {
      return $side
    }
  }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$level eq "tlb_bank"} {
    set wanted east
  } elseif {[string match sm_* $name]} {
    set wanted south
  } elseif {[string match axi_* $name] || [string match apb_* $name] || $name in {pclk presetn}} {
    set wanted north
  } else {
    set wanted [side_of $bterm]
  }
  if {[side_of $bterm] ne $wanted} {
    lappend wrong "$name on [side_of $bterm]"
  }
}
check pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their side [lrange $wrong 0 4]"

# MACRO ORIENTATION
# Every macro's pins face the logic: SRAM pins (west edge in R0) point to the spine or the middle,
# and west banks are R0, east banks MY.
set wrong {}
foreach macro $macros {
  set center [expr {([microns [[$macro getBBox] xMin]] + [microns [[$macro getBBox] xMax]]) / 2}]
  set orientation [$macro getOrient]
  set master [[$macro getMaster] getName]
  if {$level eq "tlb_bank"} {
    set wanted MY
  } else {
    set west [expr {$center < $middle}]
    set wanted [expr {($master eq $bank_master) == $west ? "R0" : "MY"}]
  }
  if {$orientation ne $wanted} {
    lappend wrong "[$macro getName] $orientation"
  }
}
check macro_orientation [expr {[llength $macros] > 0 && ![llength $wrong]}] \
  "[llength $macros] macros, [llength $wrong] misturned [lrange $wrong 0 3]"

# ROUTING LAYERS
# The settings and every pin and wire keep to the level's layers.
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_signal_layer($level)] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
check layer_settings [expr {$signal_top eq $top_signal_layer($level) && $clock_top eq $top_signal_layer($level)
                            && $grid_pin_layer eq $supply_pin_layer($level)}] \
  "signals to $signal_top, clocks to $clock_top, supply pins on $grid_pin_layer"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$net getName]
        break
      }
    }
  }
}
check signal_layers [expr {![llength $high]}] "[llength $high] pins or nets above $top_signal_layer($level) [lrange $high 0 3]"

# SCAN
# Every flop is a scan flop, and its scan enable comes from scan_en through buffers alone.
set scan_enable [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
  global scan_enable
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  expr {$net eq $scan_enable}
}
set plain 0
set scan 0
set enables_astray 0
set open_inputs 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    incr scan
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      incr enables_astray
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
check scan_flops [expr {$scan > 0 && $plain == 0 && $enables_astray == 0}] \
  "$scan scan flops, $plain plain flops, $enables_astray enables not from scan_en"
puts "note: $open_inputs scan inputs are open until the chains are stitched"
finish
