set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set reports $flow_dir/reports
file mkdir $reports

# VIEWS
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}

# A stage that repairs or reports at several corners names them in corners; the SRAMs have one
# view, which serves every corner.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach each $corners {
    foreach lib [concat $cell_libs($each) $sram_libs $block_libs($each)] {
      read_liberty -corner $each $lib
    }
  }
} else {
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists from_stage]} {
  read_db $flow_dir/$from_stage.odb
} else {
  read_verilog $flow_dir/1_synth.v
  link_design $top_module
}

# Behind the clock tree the port budgets count from the registers' mean arrival.
if {[info exists tree_built]} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc

source $rc_script
foreach {layer resistance capacitance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_dont_use $layout_dont_use
