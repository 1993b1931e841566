set from_stage 5_1_global
source flow/load.tcl
set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# A flop belongs to the clock port that its clock pin reaches back to through buffers and
# clock gates.
set port_of_net {}
proc clock_port {net} {
  global port_of_net
  set passed {}
  set port ""
  while {$net ne "NULL"} {
    if {[dict exists $port_of_net $net]} {
      set port [dict get $port_of_net $net]
      break
    }
    lappend passed $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  foreach each $passed {
    dict set port_of_net $each $port
  }
  return $port
}

set flops_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
set stray [dict keys [dict remove $flops_of {*}[dict keys $scan_chains]]]
if {[llength $stray]} {
  error "flops on clocks that no chain takes: $stray"
}

# ORDER
# Flops behind one clock gate follow each other, so that most links join flops of one branch
# of the tree, whose clock arrives alike; each link across branches needs hold repair. Within a
# group, and from group to group by their centres, the order is one snake over bands of the
# die, west to east and back.
proc snake_key {x y band_dbu} {
  set row [expr {int($y / $band_dbu)}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc snake {flops band} {
  set band_dbu [ord::microns_to_dbu $band]
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set keyed_groups {}
  dict for {net members} $groups {
    set keyed {}
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend keyed [list {*}[snake_key $x $y $band_dbu] $inst]
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $members]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    lappend keyed_groups [list {*}[snake_key [expr {$x_sum / $count}] [expr {$y_sum / $count}] $band_dbu] $ordered]
  }
  concat {*}[lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed_groups]] { lindex $entry 2 }]
}

# A synchronizer's first stage is followed by its own second stage, so that it feeds no flop but
# the next one of its synchronizer, and no chain or segment ends on it.
proc first_stage_partner {inst} {
  global block
  if {[regexp {^(.*)\.first_stage(.*)$} [$inst getName] -> prefix suffix]} {
    return [$block findInst "$prefix.q$suffix"]
  }
  return NULL
}

proc keep_synchronizers_together {order} {
  set partners {}
  foreach inst $order {
    set second [first_stage_partner $inst]
    if {$second ne "NULL"} {
      dict set partners $inst $second
    }
  }
  set seconds [dict values $partners]
  set result {}
  foreach inst $order {
    if {$inst in $seconds} {
      continue
    }
    lappend result $inst
    if {[dict exists $partners $inst]} {
      lappend result [dict get $partners $inst]
    }
  }
  return $result
}

# Equal parts, each cut moved one flop on where it would fall after a first stage.
proc cut {order parts} {
  set pieces {}
  set start 0
  set count [llength $order]
  for {set part 1} {$part <= $parts} {incr part} {
    set end [expr {$part == $parts ? $count : $count * $part / $parts}]
    if {$end < $count && [first_stage_partner [lindex $order [expr {$end - 1}]]] ne "NULL"} {
      incr end
    }
    lappend pieces [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

# LINKS
set new_nets 0
proc output_net {inst} {
  global block new_nets
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "scan_link_[incr new_nets]"]
  }
  return [$iterm getNet]
}

proc pass {source flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }
  return $source
}

proc drop_tie_cells {} {
  global block
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# BANKS
# At the top every core chain runs through one chain of one bank, between two segments of the
# top's own flops.
set banks {}
if {[info exists bank_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      dict set banks $index $inst
    }
  }
}

# STITCH
set report [open $flow_dir/scan_chains.txt w]
puts $report "chain clock flops bank bank_chain"
dict for {port chains} $scan_chains {
  set order [keep_synchronizers_together [snake [dict get $flops_of $port] $scan_band]]
  set through_banks [expr {[dict size $banks] > 0 && [llength $chains] > 1}]
  set pieces [cut $order [expr {$through_banks ? 2 * [llength $chains] : [llength $chains]}]]
  foreach chain $chains {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$through_banks} {
      lassign [lrange $pieces 0 1] before after
      set pieces [lrange $pieces 2 end]
      set bank [dict get $banks [expr {$chain / 4}]]
      set bank_chain [expr {$chain % 4}]
      set source [pass $source $before]
      set bank_in [$bank findITerm "scan_in\[$bank_chain\]"]
      $bank_in disconnect
      $bank_in connect $source
      set bank_out [$bank findITerm "scan_out\[$bank_chain\]"]
      if {[$bank_out getNet] eq "NULL"} {
        $bank_out connect [odb::dbNet_create $block "scan_link_[incr new_nets]"]
      }
      set source [pass [$bank_out getNet] $after]
      set flops [expr {[llength $before] + [llength $after]}]
      set hop "[$bank getName] $bank_chain"
    } else {
      set flops [lindex $pieces 0]
      set pieces [lrange $pieces 1 end]
      set source [pass $source $flops]
      set flops [llength $flops]
      set hop "- -"
    }

    # The RTL ties each scan output low; the port moves to the chain's last net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $tied
    }
    puts $report "$chain $port $flops $hop"
  }
}
close $report
drop_tie_cells
puts "scan: [dict size $scan_chains] clocks, chains written to $flow_dir/scan_chains.txt"

# SAVE
write_db $flow_dir/5_2_stitch.odb
write_def $flow_dir/5_2_stitch.def
