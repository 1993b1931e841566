set corner SS
source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, without the supply straps that would hide them.
save_image -resolution [expr {$die_width / 1500.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
