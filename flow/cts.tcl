set from_stage 5_place
set corners {SS FF}
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops, which costs hold buffers on every SRAM input. Their clock pins are taken off the clock
# before the tree is built and joined to the register tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# TREE
source flow/cts/$level.tcl

# SRAMS ON THE REGISTER TREE
# Nets that the root reaches through tree buffers alone, without a clock gate.
set ungated [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $ungated]} {incr index} {
  foreach iterm [[lindex $ungated $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend ungated [$output getNet]
        }
      }
    }
  }
}

# Each SRAM gets a buffer of its own beside the nearest flop on that part of the tree, fed from
# the net above that flop's leaf buffer, so that it arrives with the flops. A shared leaf net
# was overloaded: two SRAMs on one leaf left 89 ps of slew at its flops.
set leaf_flops {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_flops $iterm
    }
  }
}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach pin $sram_clock_pins index [lsearch -all $sram_clock_pins *] {
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  foreach flop_clock $leaf_flops {
    lassign [[$flop_clock getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop_clock
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [[$best getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation {*}[[$best getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "clock: [[$pin getInst] getName] from [$feed getName] through sram_clock_buffer_$index, [ord::dbu_to_microns $best_distance] um away"
}
global_connect
report_cts -out_file $reports/6_cts_tree.rpt

# TIMING WITH THE TREE
# The port budgets count from the registers' mean arrival once the tree stands, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/6_cts_latency_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD REPAIR
# Setup is repaired first, at the slow corner; hold then at the fast one, with a margin.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/6_cts_latency.rpt
report_clock_skew -digits 1 > $reports/6_cts_skew.rpt
foreach scene $corners {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_cts_hold_$scene.rpt
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# SAVE
write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def
