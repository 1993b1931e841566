# CLOCK DISTRIBUTION
# clk runs unloaded from its pin on the south edge up the middle of the spine to a root level
# with the centre of the eight bank clock pins. From the root, a fixed H of two branch buffers
# and four pair buffers feeds the bank pins, which must see the clock a bank's insertion delay
# ahead of the top's registers. The tree builder then builds the registers' tree from the
# root, and balances it against the H and the banks' timing views. Trunk and H run on M6 and
# M7 at twice the width and spacing, because the stock trunk lost 40 ps each 110 um.
set clock_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
foreach iterm $sinks {
  $iterm disconnect
}

# BANK CLOCK PINS
set bank_pins {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq $bank_master} {
    lassign [$iterm getAvgXY] - x y
    lappend bank_pins [list [ord::dbu_to_microns $y] [ord::dbu_to_microns $x] $iterm]
  }
}
set bank_pins [lsort -real -index 0 $bank_pins]
set pair_rows {}
foreach {west east} $bank_pins {
  lappend pair_rows [list [lindex $west 0] [list [lindex $west 2] [lindex $east 2]]]
}
if {[llength $pair_rows] != 4} {
  error "clock: expected four pairs of bank clock pins, found [llength $bank_pins] pins"
}
set spine_x [expr {$core_margin + $bank_width + $spine_width / 2}]
set root_y [expr {([lindex $pair_rows 0 0] + [lindex $pair_rows 3 0]) / 2}]

set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_cells {}
set trunk_nets {}
proc clock_buffer {name x y input} {
  global block trunk_master trunk_cells trunk_nets
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend trunk_cells $buffer
  lappend trunk_nets $output
  puts [format "clock: %s at %.1f, %.1f um" $name $x $y]
  return $output
}

# TRUNK
lassign [[$block findBTerm clk] getFirstPinLocation] - pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]
set driven [clock_buffer clock_pin_buffer $pin_x [expr {$core_margin + 0.27}] $clock_net]
lappend trunk_nets $clock_net
set steps [expr {int(ceil(($root_y - $core_margin) / $clock_trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  set name [expr {$step == $steps ? "clock_root" : "clock_trunk_$step"}]
  set driven [clock_buffer $name $spine_x [expr {$root_y - ($steps - $step) * $clock_trunk_step}] $driven]
}
set root_net $driven
set trunk_nets [lrange $trunk_nets 0 end-1]
set spine_trunk_nets $trunk_nets

# H TO THE BANK PINS
foreach side {south north} first {0 2} {
  set low [lindex $pair_rows $first]
  set high [lindex $pair_rows [expr {$first + 1}]]
  set branch [clock_buffer clock_${side}_branch $spine_x [expr {([lindex $low 0] + [lindex $high 0]) / 2}] $root_net]
  foreach row [list $low $high] pair [list $first [expr {$first + 1}]] {
    set tap [clock_buffer clock_pair_$pair $spine_x [lindex $row 0] $branch]
    foreach iterm [lindex $row 1] {
      $iterm connect $tap
    }
  }
}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] ne $bank_master} {
    $iterm connect $root_net
  }
}
set_dont_touch [lmap buffer $trunk_cells { get_cells [$buffer getName] }]
set_dont_touch [lmap net $trunk_nets { get_nets [$net getName] }]

# TRUNK WIRES
# The router keeps a wide rule on M6 and M7 only at a width of the layers' table, so the trunk
# from the pin to the root is 0.16 um wide, which takes its wire resistance to a fifth. The H
# keeps the narrow wire that the tree builder's estimate assumes, since it balances the
# registers against the bank pins behind it.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
create_ndr -name clock_trunk_wide -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
  set rule [expr {$net in $spine_trunk_nets ? "clock_trunk_wide" : "clock_trunk"}]
  assign_ndr -ndr $rule -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}

# TREE FROM THE ROOT
# The tree builder keeps the trunk and the H, which are held by dont_touch, and balances the
# registers against the bank pins behind the H by the insertion delay of their timing view.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_sink_slew -max_skew $clock_skew_limit
