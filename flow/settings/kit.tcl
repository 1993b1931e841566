# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# CELL LIBRARIES
# LVT is read first, so it gives the flops, ties and clock buffers.
set vt_flavors {LVT SLVT}
set cell_groups {AO INVBUF OA SIMPLE SEQ}
foreach lib_corner {SS FF TT} {
  set cell_libs($lib_corner) {}
  foreach vt $vt_flavors {
    foreach group $cell_groups {
      lappend cell_libs($lib_corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
    }
  }
}

# SRAM MACROS
# Their only view is typical, so every corner reads it and the SDC derates it by 10%.
set sram_masters {fakeram_256x64 fakeram7_128x64}
set sram_libs [lmap name $sram_masters { string cat $lib_dir/$name.lib }]
set sram_lefs [lmap name $sram_masters { string cat $lef_dir/$name.lef }]

# LAYOUT VIEWS
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# CELL CHOICE
# Fractional drives are barred as the platform does, for pin access. DFFHQx4 has no scan
# twin, and no scan flop has an asynchronous reset, a low-active clock or a latch. Synthesis
# maps no scan flop or clock gate of its own; layout may resize the scan flops it swapped in.
set barred_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDFL* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}
set synth_dont_use [concat $barred_cells SDFH*]
set layout_dont_use $barred_cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L

# SCAN FLOPS
# Each plain flop that synthesis may choose and its scan twin, pin for pin.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# CLOCK TREE
# SLVT buffers: the stock LVT tree at a 45 ps aim had seven levels and 271 ps of insertion at
# the slow corner in the bank. The aim of 55 ps at the slow corner leaves the typical corner
# near 48 ps, inside sign-off's 60 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set clock_sink_slew 55
set clock_skew_limit 25
set clock_wire_layer M5

# REPAIR MARGINS
set place_slew_margin 0
set place_cap_margin 0
set place_repair_options {}
# Ports that the functional constraints hold by case analysis and placement repairs as free,
# each with its functional level.
set place_case_lifted {}
# Hold is repaired 6 ps past zero at the fast corner, because flat timing reads hold inside a
# block 4 to 6 ps worse than the block alone.
set setup_margin 0
set eco_setup_margin 5
set release_margin 8                      ;# ps of hold slack at the fast corner kept when padding is taken out
set eco_hold_margin 0                     ;# ps of hold slack at the fast corner that a routed repair round aims for
set eco_reach 20                          ;# ps of miss that a repair round on routed wires takes on
set hold_margin 6
set hold_fix_buffer BUFx2_ASAP7_75t_SL
set hold_fix_setup_reserve 16             ;# a fast buffer costs about 15 ps at the slow corner

# ROUTING
set routing_adjustment 0.25
set rcx_corner_index 0

# FILL
# Plain fillers only after routing, because decaps laid after the router can break spacing to
# its wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $tap_cell $filler_cells]
