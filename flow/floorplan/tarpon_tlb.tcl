set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# BANKS BY QUERY
# Bank 2p is the west bank of pair p and bank 2p+1 the east one, pairs counted from the south.
# West banks are placed R0 and east banks MY, so both present their pins to the spine in the
# same order.
set banks {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks $inst } \
    $walker_sram { lappend srams $inst }
}
set by_index [lmap inst $banks {
  regexp {(\d+)\D*$} [$inst getName] -> index
  list $index $inst
}]
set banks [lmap entry [lsort -integer -index 0 $by_index] { lindex $entry 1 }]
if {[llength $banks] != 8 || [llength $srams] != 2} {
  error "the top needs eight $bank_master and two $walker_sram, found [llength $banks] and [llength $srams]"
}

set west_x $core_left
set east_x [expr {$core_left + $bank_width + $spine_width}]
foreach {west east} $banks pair {0 1 2 3} {
  set y [expr {$core_bottom + $south_band + $pair * ($bank_height + $pair_channel)}]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation MY -exact
}

# The channels between pairs are plain: no cells, only wires. Rows that would cross a channel
# are removed over the whole width, so the spine has no rows at that height either.
for {set pair 0} {$pair < 3} {incr pair} {
  set bottom [expr {$core_bottom + $south_band + ($pair + 1) * $bank_height + $pair * $pair_channel}]
  set top [expr {$bottom + $pair_channel}]
  create_blockage -region [list $core_left $bottom [expr {$core_left + $bank_width}] $top]
  create_blockage -region [list $east_x $bottom $core_right $top]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [ord::microns_to_dbu $bottom] && [$box yMin] < [ord::microns_to_dbu $top]} {
      odb::dbRow_destroy $row
    }
  }
}

# WALKER SRAMS
# Against the north edge, one on each side of the spine, with the pins towards the middle.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set grid 0.432
set sram_y [expr {floor(($core_top - $sram_height) / $grid) * $grid}]
set west_sram_x [expr {floor(($core_left + $bank_width - $sram_width) / $grid) * $grid}]
set east_sram_x [expr {ceil($east_x / $grid) * $grid}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $west_sram_x $sram_y] -orientation MY -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $east_sram_x $sram_y] -orientation R0 -exact

# PINS
# The request side fills the south edge west of the spine's middle and the response side the
# edge east of it, so that the coalescer spreads over the west of the south band and the merge
# over its east, where each meets its bank buses at the spine's mouth.
set spine_middle [expr {$core_left + $bank_width + $spine_width / 2}]
set placed [place_pin_groups bottom $pin_layer $core_left $spine_middle $south_west_pins $pin_gap]
incr placed [place_pin_groups bottom $pin_layer $spine_middle $core_right $south_east_pins $pin_gap]
incr placed [place_pin_groups top $pin_layer $core_left $core_right $north_pins $pin_gap]
if {$placed != [llength [$block getBTerms]]} {
  error "the pin groups hold $placed of [llength [$block getBTerms]] ports"
}
