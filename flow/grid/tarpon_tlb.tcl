# UPPER STRAPS
# M7 straps run north to south over everything and land on the banks' M6 pins; M8 and M9 carry
# the supply from above.
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
# The default vias between M6 and M7 stand closer than the V6 spacing rule, and those between
# M8 and M9 break the GDS rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
define_pdn_grid -name banks -macro -cells $bank_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# WALKER SRAMS
define_pdn_grid -name srams -macro -cells $walker_sram -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
