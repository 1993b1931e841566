set from_stage 9_final
set tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set view_dir $::env(VIEW_DIR)

set failures 0
proc check {name passed detail} {
  global failures level
  puts [format "%-4s %-10s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $level $name $detail]
  flush stdout
  if {!$passed} {
    incr failures
  }
}

# A count with up to four examples, such as "2 missing (a, b)".
proc tally {items words} {
  set text "[llength $items] $words"
  if {[llength $items] > 4} {
    append text " ([join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more)"
  } elseif {[llength $items]} {
    append text " ([join $items {, }])"
  }
  return $text
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# ROUTED LAYERS
# Every routing layer that carries a wire, a via landing or a supply shape of the level.
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set used [[$decoder getLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict set used [[$via getTopLayer] getName] 1
      dict set used [[$via getBottomLayer] getName] 1
    }
  }
}
set tech [ord::get_db_tech]
set used_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [dict exists $used [$layer getName]]} {
    lappend used_layers [$layer getName]
  }
}

# PORT TIMING
# A port is timed in the function mode where its constraints give it a finite slack. Clock
# sources are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set timed_max {}
set timed_min {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {![string match -nocase *inf* [get_property $port slack_max]]} {
    dict set timed_max $name 1
  }
  if {![string match -nocase *inf* [get_property $port slack_min]]} {
    dict set timed_min $name 1
  }
}

# Ports left untimed must be held constant in the mode or connect to nothing inside.
set constant {}
set unconnected {}
set open {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [dict exists $timed_max $name] || [dict exists $timed_min $name]} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant $name
  } elseif {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend unconnected $name
  } else {
    lappend open $name
  }
}

# LEF
set lef_file $view_dir/$level.lef
set master NULL
if {![file exists $lef_file]} {
  check lef_read 0 "$lef_file is missing"
} elseif {[catch {read_lef $lef_file} message]} {
  check lef_read 0 "the reader stopped: $message"
} else {
  set lef_library [[ord::get_db] findLib [file rootname [file tail $lef_file]]]
  set masters [expr {$lef_library eq "NULL" ? {} : [$lef_library getMasters]}]
  if {[llength $masters] == 1 && [[lindex $masters 0] getName] eq $level && [[lindex $masters 0] getType] eq "BLOCK"} {
    set master [lindex $masters 0]
  }
  check lef_read [expr {$master ne "NULL"}] \
    "macros read: [join [lmap each $masters { string cat [$each getName] " " [$each getType] }] {, }], one BLOCK $level wanted"
}

if {$master ne "NULL"} {
  set die [$block getDieArea]
  set origin_x [$die xMin]
  set origin_y [$die yMin]
  check lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "[microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"

  set missing {}
  set wrong {}
  set unplaced {}
  set signal_count 0
  set supply_count 0
  set box_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    incr [expr {$supply ? "supply_count" : "signal_count"}]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      lappend wrong "$name [$mterm getIoType] for [$bterm getIoType]"
    } elseif {$supply ? [$mterm getSigType] ne [$bterm getSigType] : [$mterm getSigType] in {POWER GROUND}} {
      lappend wrong "$name [$mterm getSigType] for [$bterm getSigType]"
    }

    # Each routed pin box must lie within a LEF shape of its pin on the same layer.
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {![$shape isVia]} {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set boxes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        set layer [[$box getTechLayer] getName]
        set x0 [expr {[$box xMin] - $origin_x}]
        set y0 [expr {[$box yMin] - $origin_y}]
        set x1 [expr {[$box xMax] - $origin_x}]
        set y1 [expr {[$box yMax] - $origin_y}]
        set covered 0
        foreach shape $shapes {
          lassign $shape shape_layer sx0 sy0 sx1 sy1
          if {$shape_layer eq $layer && $sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend unplaced "$name $layer ([microns $x0], [microns $y0])"
        }
      }
    }
    if {$boxes == 0} {
      lappend unplaced "$name has no routed pin"
    }
    incr box_count $boxes
  }
  set extra {}
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      lappend extra [$mterm getName]
    }
  }
  check lef_pins [expr {![llength $missing] && ![llength $wrong] && ![llength $extra]}] \
    "$signal_count signal and $supply_count supply pins, [tally $missing missing], [tally $wrong {of wrong direction or use}], [tally $extra extra]"
  check lef_pin_shapes [expr {![llength $unplaced]}] \
    "$box_count routed pin boxes, [tally $unplaced {without a LEF shape on their layer and place}]"

  set obstructed {}
  foreach box [$master getObstructions] {
    if {![$box isVia] && [[$box getTechLayer] getType] eq "ROUTING"} {
      dict set obstructed [[$box getTechLayer] getName] 1
    }
  }
  set bare [lmap layer $used_layers { expr {[dict exists $obstructed $layer] ? [continue] : $layer} }]
  check lef_obstructions [expr {[llength $used_layers] && ![llength $bare]}] \
    "routed level uses [join $used_layers { }], obstructions on [join [dict keys $obstructed] { }], [tally $bare {left bare}]"
}

# LIBERTY TEXT
# Groups, simple attributes and complex attributes one a line, as the abstract writes them.
# Any other line counts against the file.
proc liberty_value {text} {
  string trim [string trim $text] \"
}

proc read_liberty_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\n} $text "" text
  set result [dict create name "" attributes {} templates {} cells {} pg_pins {} pins {} unparsed {} unbalanced 0]
  set stack {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set context [lindex $stack end]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
      set argument [liberty_value $argument]
      switch -- $group {
        library { dict set result name $argument }
        lu_table_template { set template [dict create name $argument] }
        cell { dict lappend result cells $argument }
        pg_pin { set pg_pin $argument; set pg_type "" }
        bus { set bus_direction "" }
        pin { set pin [dict create name $argument direction "" timing {}] }
        timing { set timing [dict create related_pin "" timing_type combinational sdf_cond "" tables {}] }
        default {
          if {$context eq "timing"} {
            set table [dict create kind $group template $argument values {}]
          }
        }
      }
      lappend stack $group
    } elseif {$line eq "\}"} {
      if {![llength $stack]} {
        dict set result unbalanced 1
        continue
      }
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      switch -- $context {
        lu_table_template { dict set result templates [dict get $template name] $template }
        pg_pin { dict set result pg_pins $pg_pin $pg_type }
        pin {
          if {[dict get $pin direction] eq "" && $parent eq "bus"} {
            dict set pin direction $bus_direction
          }
          dict set result pins [dict get $pin name] $pin
        }
        timing { dict lappend pin timing $timing }
        default {
          if {$parent eq "timing"} {
            dict set timing tables [dict get $table kind] $table
          }
        }
      }
    } elseif {[regexp {^(\w+)\s*:\s*(.*);$} $line -> name value]} {
      set value [liberty_value $value]
      switch -- $context {
        library { dict set result attributes $name $value }
        lu_table_template { dict set template $name $value }
        pg_pin { if {$name eq "pg_type"} { set pg_type $value } }
        bus { if {$name eq "direction"} { set bus_direction $value } }
        pin { if {$name eq "direction"} { dict set pin direction $value } }
        timing { if {$name in {related_pin timing_type sdf_cond}} { dict set timing $name $value } }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name arguments]} {
      if {$name in {index_1 index_2 index_3 values}} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $arguments] { split [string trim $row \"] , }]
        set rows [lmap row $rows { lmap number $row { string trim $number } }]
        if {$context eq "lu_table_template"} {
          dict set template $name [lindex $rows 0]
        } elseif {[info exists table] && [lindex $stack end-1] eq "timing"} {
          dict set table $name [expr {$name eq "values" ? $rows : [lindex $rows 0]}]
        }
      }
    } else {
      dict lappend result unparsed $line
    }
  }
  if {[llength $stack]} {
    dict set result unbalanced 1
  }
  return $result
}

# Table lookup, linear between the two nearest points and beyond the ends.
proc interpolate {axis values x} {
  if {[llength $axis] < 2} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc table_at {library table slew load} {
  set name [dict get $table template]
  set values [dict get $table values]
  if {$name eq "scalar"} {
    return [lindex $values 0 0]
  }
  set template [dict get $library templates $name]
  set points {}
  set axes {}
  foreach number {1 2} {
    if {![dict exists $template variable_$number]} {
      break
    }
    set variable [dict get $template variable_$number]
    lappend points [expr {[string match *transition $variable] ? $slew : $load}]
    lappend axes [expr {[dict exists $table index_$number] ? [dict get $table index_$number] : [dict get $template index_$number]}]
  }
  if {[llength $axes] == 1} {
    return [interpolate [lindex $axes 0] [lindex $values 0] [lindex $points 0]]
  }
  set column [lmap row $values { interpolate [lindex $axes 1] $row [lindex $points 1] }]
  interpolate [lindex $axes 0] $column [lindex $points 0]
}

proc nominal_conditions {path} {
  set file [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set head [read $file 20000]
  close $file
  set conditions {}
  foreach name {nom_process nom_temperature nom_voltage} {
    if {[regexp "$name\\s*:\\s*(\[-0-9.eE+\]+)" $head -> value]} {
      dict set conditions $name $value
    }
  }
  return $conditions
}

# LIBERTY
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
  }
}
set setup_types {setup_rising setup_falling recovery_rising recovery_falling non_seq_setup_rising non_seq_setup_falling}
set hold_types {hold_rising hold_falling removal_rising removal_falling non_seq_hold_rising non_seq_hold_falling}
set check_types [concat $setup_types $hold_types {min_pulse_width minimum_period max_clock_tree_path min_clock_tree_path skew_rising skew_falling}]

foreach corner {SS TT FF} {
  set path $view_dir/${level}_$corner.lib
  if {![file exists $path]} {
    check lib_read_$corner 0 "$path is missing"
    continue
  }
  set library [read_liberty_text $path]
  set libraries($corner) $library
  set read_fault [catch {read_liberty $path} message]
  set cells [dict get $library cells]
  set unparsed [dict get $library unparsed]
  check lib_read_$corner [expr {!$read_fault && [dict get $library name] eq "${level}_$corner" && $cells eq [list $level]
                               && ![llength $unparsed] && ![dict get $library unbalanced]}] \
    "library [dict get $library name], cells $cells, [tally $unparsed {unparsed lines}][expr {$read_fault ? ", the reader stopped: $message" : ""}]"

  # Nominal conditions against the kit's cell library of the same corner.
  set kit [nominal_conditions [lindex $cell_libs($corner) 0]]
  set differ {}
  set stated {}
  foreach name {nom_process nom_temperature nom_voltage} {
    set value [expr {[dict exists $library attributes $name] ? [dict get $library attributes $name] : "none"}]
    set wanted [expr {[dict exists $kit $name] ? [dict get $kit $name] : "none"}]
    lappend stated "$name $value"
    if {![string is double -strict $value] || ![string is double -strict $wanted] || abs($value - $wanted) > 1e-6} {
      lappend differ "$name $value for $wanted"
    }
  }
  check lib_conditions_$corner [expr {![llength $differ]}] \
    "[join $stated {, }] against the kit's $corner cells, [tally $differ differ]"

  # Ports and supplies, both ways.
  set pins [dict get $library pins]
  set missing {}
  set wrong {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name direction] ne $direction} {
      lappend wrong "$name [dict get $pins $name direction] for $direction"
    }
  }
  dict for {name type} $supplies {
    if {![dict exists $library pg_pins $name]} {
      lappend missing $name
    } elseif {[dict get $library pg_pins $name] ne $type} {
      lappend wrong "$name [dict get $library pg_pins $name] for $type"
    }
  }
  set extra [lmap name [concat [dict keys $pins] [dict keys [dict get $library pg_pins]]] {
    expr {[dict exists $ports $name] || [dict exists $supplies $name] ? [continue] : $name}
  }]
  check lib_ports_$corner [expr {![llength $missing] && ![llength $wrong] && ![llength $extra]}] \
    "[dict size $ports] ports and [dict size $supplies] supplies, [tally $missing missing], [tally $wrong {of wrong direction or type}], [tally $extra extra]"

  # Every timed input has a setup or hold constraint for each side it is timed on, or reaches
  # an output through an arc; every timed output has an arc.
  set through {}
  dict for {name pin} $pins {
    foreach timing [dict get $pin timing] {
      if {[dict get $timing timing_type] ni $check_types} {
        foreach related [dict get $timing related_pin] {
          dict set through $related 1
        }
      }
    }
  }
  set bare {}
  set inputs 0
  set outputs 0
  foreach name [lsort -unique [concat [dict keys $timed_max] [dict keys $timed_min]]] {
    if {![dict exists $pins $name]} {
      continue
    }
    set types [lmap timing [dict get $pins $name timing] { dict get $timing timing_type }]
    if {[dict get $ports $name] eq "output"} {
      incr outputs
      if {![llength [lmap type $types { expr {$type in $check_types ? [continue] : $type} }]]} {
        lappend bare "$name (arc)"
      }
      continue
    }
    incr inputs
    set passes [dict exists $through $name]
    set has_setup [llength [lmap type $types { expr {$type in $setup_types ? $type : [continue]} }]]
    set has_hold [llength [lmap type $types { expr {$type in $hold_types ? $type : [continue]} }]]
    if {[dict exists $timed_max $name] && !$has_setup && !$passes} {
      lappend bare "$name (setup)"
    }
    if {[dict exists $timed_min $name] && !$has_hold && !$passes} {
      lappend bare "$name (hold)"
    }
  }
  check lib_arcs_$corner [expr {$inputs + $outputs > 0 && ![llength $bare] && ![llength $open]}] \
    "$inputs inputs and $outputs outputs timed, [tally $bare {without an arc or constraint}], [tally $open {untimed but connected}], [tally $constant {held constant}], [tally $unconnected unconnected], clocks [join $clock_ports { }]"
}

# CORNER ORDER
# Each output arc and clock insertion delay at 20 ps input slew and 5 fF load, the function
# mode's port load: FF must be faster than TT, and TT than SS.
set corners_in_order {FF TT SS}
set sample_slew 20.0
set sample_load 5.0
set compared 0
set out_of_order {}
set lowest_ratio ""
set highest_ratio ""
if {[array size libraries] == 3} {
  dict for {name pin} [dict get $libraries(SS) pins] {
    set occurrence {}
    set index 0
    foreach timing [dict get $pin timing] {
      set type [dict get $timing timing_type]
      if {$type in $check_types && $type ni {max_clock_tree_path min_clock_tree_path}} {
        incr index
        continue
      }
      foreach kind {cell_rise cell_fall} {
        if {![dict exists $timing tables $kind]} {
          continue
        }
        set delays {}
        foreach corner $corners_in_order {
          set timings [expr {[dict exists $libraries($corner) pins $name] ? [dict get $libraries($corner) pins $name timing] : {}}]
          set match [lindex $timings $index]
          if {$match eq "" || [dict get $match timing_type] ne $type || [dict get $match related_pin] ne [dict get $timing related_pin]
              || ![dict exists $match tables $kind]} {
            lappend delays ""
            continue
          }
          lappend delays [table_at $libraries($corner) [dict get $match tables $kind] $sample_slew $sample_load]
        }
        lassign $delays fast typical slow
        incr compared
        if {"" in $delays || !($fast < $typical && $typical < $slow)} {
          lappend out_of_order "$name $type $kind [lmap delay $delays { expr {$delay eq "" ? "none" : [format %.1f $delay]} }]"
          continue
        }
        set ratio [expr {$fast / $slow}]
        if {$lowest_ratio eq "" || $ratio < $lowest_ratio} {
          set lowest_ratio $ratio
        }
        if {$highest_ratio eq "" || $ratio > $highest_ratio} {
          set highest_ratio $ratio
        }
      }
      incr index
    }
  }
}
check lib_corner_order [expr {$compared > 0 && ![llength $out_of_order]}] \
  "$compared delays, FF/SS from [format %.2f [expr {$lowest_ratio eq "" ? 0 : $lowest_ratio}]] to [format %.2f [expr {$highest_ratio eq "" ? 0 : $highest_ratio}]], [tally $out_of_order {out of order}]"

# TYPICAL SRAM NOTE
# A level with SRAMs or hardened blocks under it rests on the SRAMs' typical-only view, and
# each copy of its Liberty must say so in its header.
set sram_count 0
set block_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $sram_masters} {
    incr sram_count
  } elseif {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
set rests [expr {$sram_count + $block_count > 0}]
set unmarked {}
foreach corner {SS TT FF} {
  if {![info exists libraries($corner)]} {
    lappend unmarked $corner
    continue
  }
  set comment [expr {[dict exists $libraries($corner) attributes comment] ? [dict get $libraries($corner) attributes comment] : ""}]
  if {[string match "*typical-only*" $comment] != $rests} {
    lappend unmarked $corner
  }
}
check lib_typical_note [expr {![llength $unmarked]}] \
  "$sram_count SRAMs and $block_count hardened blocks placed, note [expr {$rests ? "wanted" : "not wanted"}], [tally $unmarked {files differ}]"

exit [expr {$failures > 0}]
