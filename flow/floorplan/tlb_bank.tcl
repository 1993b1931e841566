set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMS BY QUERY
set ways {}
set waiting {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $way_sram { lappend ways $inst } \
    $wait_sram { lappend waiting $inst }
}
set ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ways]
if {[llength $ways] != 4 || [llength $waiting] != 1} {
  error "the bank needs four $way_sram and one $wait_sram, found [llength $ways] and [llength $waiting]"
}
set way_master [[lindex $ways 0] getMaster]
set way_width [ord::dbu_to_microns [$way_master getWidth]]
set way_height [ord::dbu_to_microns [$way_master getHeight]]

# SRAM BLOCK
# Ways 0 and 1 stand in the inner column next to the logic, ways 2 and 3 in the outer column
# against the west edge. Origins are snapped to 0.432 um so that the M4 pins sit on tracks.
set grid 0.432
set outer_x [expr {ceil($core_left / $grid) * $grid}]
set inner_x [expr {ceil(($outer_x + $way_width + $sram_channel) / $grid) * $grid}]
set bottom_y [expr {ceil($core_bottom / $grid) * $grid}]
# Stacked SRAMs keep a gap, because the lowest pin of each (rd_out[0], 48 nm above its edge)
# can't be reached beside the obstruction of an SRAM that abuts it.
set upper_y [expr {$bottom_y + $way_height + $sram_stack_gap}]
set columns [list $inner_x $inner_x $outer_x $outer_x]
set rows [list $bottom_y $upper_y $bottom_y $upper_y]
foreach inst $ways x $columns y $rows {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
}
set block_top [expr {$upper_y + $way_height + $sram_stack_gap}]
place_macro -macro_name [[lindex $waiting 0] getName] -location [list $outer_x $block_top] -orientation MY -exact

# The channel carries the outer column's pins and takes no cells.
set channel_left [expr {$outer_x + $way_width}]
create_blockage -region [list $channel_left $core_bottom $inner_x $block_top]

# PINS
# Every port is on the spine edge, so the groups must hold them all.
set placed [place_pin_groups right $pin_layer $core_top $core_bottom $pin_groups $pin_gap]
if {$placed != [llength [$block getBTerms]]} {
  error "the pin groups hold $placed of [llength [$block getBTerms]] ports"
}
