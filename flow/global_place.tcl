set from_stage 4_scan
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DENSITY CAPS
# Areas that a level caps for global placement alone; legalization and later steps don't see them.
set caps {}
if {[info exists placement_caps]} {
  foreach {box density} $placement_caps {
    lappend caps [create_blockage -region $box -max_density $density]
  }
}

# PORT REGISTER STRIPS
# A level may hold groups of port registers in strips on the core's south edge, above their own
# pins (port_register_strips: name, port pattern, register patterns, density). A strip spans its
# pins and is as deep as the registers need at that density, in whole rows.
if {[info exists port_register_strips]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {name ports registers density} $port_register_strips {
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[string match $ports [$bterm getName]]} {
        lassign [$bterm getFirstPinLocation] - x -
        lappend xs $x
      }
    }
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      foreach pattern $registers {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
          set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
          break
        }
      }
    }
    if {![llength $xs] || ![llength $members]} {
      error "strip $name: [llength $xs] ports and [llength $members] registers"
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set depth [expr {int(ceil($area / (($right - $left) * $density) / $row_height)) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left [$core yMin] $right [expr {[$core yMin] + $depth}]
    foreach inst $members {
      $region addInst $inst
    }
    puts [format "strip %s: %d registers, %.2f to %.2f um wide, %.2f um deep" $name [llength $members] \
      [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $depth]]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# SAVE
write_db $flow_dir/5_1_global.odb
write_def $flow_dir/5_1_global.def
