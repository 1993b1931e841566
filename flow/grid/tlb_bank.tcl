# The SRAMs' supply pins run on M4 across the macro, under the M5 straps that pass over it.
define_pdn_grid -name srams -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
