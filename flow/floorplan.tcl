source flow/load.tcl
source flow/pins.tcl

# OUTLINE
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $tracks_script

# MACROS, BLOCKAGES AND PINS
source flow/floorplan/$level.tcl

# TAPS
# The halo keeps rows, and so every cell, clear of the SRAMs' edges. Row pieces too narrow for
# a tap of their own, as in the channel between SRAM columns, are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SAVE
report_design_area
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
