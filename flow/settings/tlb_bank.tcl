# DESIGN
set top_module tlb_bank
set func_sdc constraints/tlb_bank_func.sdc
set shift_sdc constraints/tlb_bank_shift.sdc
set block_lefs {}
foreach lib_corner {SS TT FF} {
  set block_libs($lib_corner) {}
}

# FLOORPLAN
# The outline comes from the first synthesis with 20% growth at 62% utilization, as the flow
# notes derive it. Both sides are multiples of 4.32 um, which holds the row height and the M4,
# M6 and M7 track pitches, so a mirrored copy stays on the top's grid.
set die_width 129.6
set die_height 129.6
set core_margin 1.08                      ;# whole rows and sites

# The four way SRAMs stand in two columns at the outer (west) edge, mirrored so that their pins
# face the spine, with a routing channel between the columns for the outer column's pins. The
# waiting SRAM stands on the outer column, its pins towards the logic.
set way_sram fakeram_256x64
set wait_sram fakeram7_128x64
set sram_channel 10.0
set sram_stack_gap 0.864                  ;# two M4 grid steps of 0.432
set macro_halo 2.0

# Every pin is on the spine (east) edge on M4, from north to south in the order of the spine
# buses. The top owns this order and lays its buses the same way.
set pin_layer M4
set pin_groups {
  lookup   {lk_valid lk_cluster lk_ctx lk_warp lk_mask lk_pages lk_credit}
  response {rs_valid rs_warp rs_mask rs_ppn rs_bitmap rs_fault rs_credit}
  walk     {wk_valid wk_cluster wk_ctx wk_page wk_tag wk_credit}
  fill     {fl_valid fl_tag fl_ppn fl_bitmap fl_invalid fl_write fl_fault fl_install fl_credit}
  invalidate {iv_valid iv_kind iv_ctx iv_cluster iv_done}
  scan     {scan_en scan_in scan_out}
  clock    {clk rst_n}
}
set pin_gap 2.0                          ;# between groups

# TAPS
set tap_distance 25
set row_min_width 14

# POWER GRID
# M1 and M2 rails, M5 and M6 straps, pins on M6. The straps are close so that the bank's share
# of static drop stays small; the SRAMs join the M5 straps from their M4 pins.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
set grid_pin_layer M6

# ROUTING LAYERS
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.68

# SCAN CHAINS
# Four chains on clk, stitched in one snake over bands of eight rows and cut into equal parts.
set scan_chains {clk {0 1 2 3}}
set scan_band 2.16

# CLOCK TREE
# Leaf clusters of up to 40 sinks within 50 um: five levels and 183 ps of insertion at the
# slow corner, against seven and 271 ps for the stock clusters. At the top the same clusters
# left gated nets that the global routes stretched to 250 ps of slew, so the top keeps the
# stock ones.
set clock_root_net clk
set clock_cluster_size 40
set clock_cluster_diameter 50

# ROUTING
set upper_layer_rc {}
set groute_repairs {design setup hold}
set hold_buffer_percent 20
set route_congestion {}
