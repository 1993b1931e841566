# CLOCK TRUNK
# clk runs unloaded from its pin on the south edge up the middle of the spine to a root at
# mid-height, through repeaters. The tree is then built from the root, so that its branches to
# the south and north port registers and to the four bank pairs all start at the middle, and
# the wire share of each branch, which does not scale with the corner, is alike.
set clock_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
foreach iterm $sinks {
  $iterm disconnect
}

set spine_x [expr {$core_margin + $bank_width + $spine_width / 2}]
set root_y [expr {$die_height / 2}]
lassign [[$block findBTerm clk] getFirstPinLocation] - - pin_y
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set steps [expr {int(ceil(($root_y - [ord::dbu_to_microns $pin_y]) / $clock_trunk_step))}]
set driven $clock_net
set trunk {}
for {set step 1} {$step <= $steps} {incr step} {
  set name [expr {$step == $steps ? "clock_root" : "clock_trunk_$step"}]
  set y [expr {$root_y - ($steps - $step) * $clock_trunk_step}]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [ord::microns_to_dbu $spine_x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block ${name}_clk]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
  lappend trunk $buffer
  puts [format "clock: %s at %.1f, %.1f um" $name $spine_x $y]
}
foreach iterm $sinks {
  $iterm connect $driven
}
set_dont_touch [lmap buffer $trunk { get_cells [$buffer getName] }]

# TREE FROM THE ROOT
# The tree builder keeps the trunk, which is held by dont_touch, and balances the banks' clock
# pins early by the insertion delay that their timing view gives.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_sink_slew -max_skew $clock_skew_limit \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
