set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/settings/kit.tcl
source flow/settings/$level.tcl
file mkdir $flow_dir/reports

# VIEWS
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $sram_libs $block_libs] {
  read_liberty $lib
}

# DESIGN
if {[info exists from_stage]} {
  read_db $flow_dir/$from_stage.odb
} else {
  read_verilog $flow_dir/1_synth.v
  link_design $top_module
}
read_sdc $func_sdc
source $rc_script
set_dont_use $layout_dont_use
