# DESIGN
set top_module tarpon_tlb
set func_sdc constraints/tarpon_tlb_func.sdc
set shift_sdc constraints/tarpon_tlb_shift.sdc
set bank_master tlb_bank
# The bank's views lie beside the top's own build folder.
set bank_dir [file join [file dirname [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow/tarpon_tlb"}]] tlb_bank]
set block_lefs [list $bank_dir/tlb_bank.lef]
foreach lib_corner {SS TT FF} {
  set block_libs($lib_corner) [list $bank_dir/tlb_bank_$lib_corner.lib]
}

# FLOORPLAN
# The die follows from the bank's outline: two bank columns beside the spine, four pairs
# between the bands. Widths are whole sites and multiples of 4.32 um, heights whole rows and
# multiples of the M4 pitch, so the core needs no snapping and bank pins sit on the top's tracks.
set core_margin 2.16
set spine_width 69.12                     ;# 38.88 and 60.48 left the global route short of tracks
set pair_channel 10.8                    ;# plain, so at most 12
set macro_halo 2.0
set south_band 82.08                     ;# 60.48 put half the coalescer in the spine
set north_band 60.48

set lef [open [lindex $block_lefs 0]]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $lef] -> bank_width bank_height
close $lef
set die_width [expr {2 * $core_margin + 2 * $bank_width + $spine_width}]
set die_height [expr {2 * $core_margin + $south_band + 4 * $bank_height + 3 * $pair_channel + $north_band}]

# The walker's two SRAMs stand against the north edge on either side of the spine, pins inward.
set walker_sram fakeram7_128x64

# PINS
# SM ports on the south edge, the request side west of the spine's middle and the response
# side east of it, and the walk and APB ports on the north edge, on M5 tracks, each edge's
# groups in order from west to east.
set pin_layer M5
set south_west_pins {
  scan_in      {scan_in}
  request      {sm_req_valid sm_req_ready sm_req_ctx sm_req_warp sm_req_mask sm_req_vpn}
  clock        {clk rst_n scan_en}
}
set south_east_pins {
  response     {sm_rsp_valid sm_rsp_ready sm_rsp_warp sm_rsp_mask sm_rsp_ppn sm_rsp_bitmap sm_rsp_fault}
  scan_out     {scan_out}
}
set north_pins {
  walk_address {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst}
  walk_data    {axi_rvalid axi_rready axi_rid axi_rresp axi_rlast axi_rdata}
  apb_clock    {pclk presetn}
  apb          {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
}
set pin_gap 2.0

# TAPS
set tap_distance 25
set row_min_width 14

# POWER GRID
# M1 and M2 rails with M5 and M6 straps in the bands and the spine, M7 straps over the banks to
# their M6 pins, and M8 and M9 straps for the supply above everything. The M8 and M9 straps are
# at the layers' widest (2.0 um; 4.0 um stops the grid with PDN-0107) and 10.08 um apart, since
# at 1.6 um every 20.16 um the eight banks' 68 mA each dropped 2.87% on VDD at the top alone
# (runs/top_upper_straps.rst).
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
set m7_strap {width 0.544 spacing 0.192 pitch 8.64 offset 2.16}
set m8_strap {width 2.0 spacing 1.0 pitch 10.08 offset 4.32}
set m9_strap {width 2.0 spacing 1.0 pitch 10.08 offset 4.32}
set grid_pin_layer M9

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.60

# Left free, the placer packed the coalescer into the spine beside the first pair while the
# south band stayed three quarters empty, so every net between them crossed the spine's mouth.
# A density cap over that stretch of the spine, for global placement alone, keeps the
# coalescer in the band. A cap beside the second pair as well pushed the merge two pairs up,
# away from its response registers.
set spine_density {0 20}                  ;# pair and highest cell density in percent
set placement_caps {}
foreach {pair density} $spine_density {
  set bottom [expr {$core_margin + $south_band + $pair * ($bank_height + $pair_channel)}]
  set spine_box [list [expr {$core_margin + $bank_width}] $bottom [expr {$core_margin + $bank_width + $spine_width}] [expr {$bottom + $bank_height + $pair_channel}]]
  lappend placement_caps $spine_box $density
}

# The SM port registers stand in strips above their own pins, because a port path has only the
# 260 ps that the 480 ps budget leaves, and at its own pace the placer put them up to 250 um away.
set port_register_strips {
  request  sm_req_* {u_request_input.request_* u_request_input.ready_port_q*} 0.4
  response sm_rsp_* {u_merge.output_* u_merge.next_response_q*} 0.4
}

# Slew and load are repaired at placement with a fifth of each limit in hand, because the
# global routes lengthen the coalescer's long nets beyond the limit.
set place_slew_margin 20
set place_cap_margin 20
# The scan enable is held by case analysis in the functional constraints, and would else
# keep its 24,000 loads on chains of single buffers; its slew counts at sign-off, so the
# repair sees it free. Wires are cut at 70 um: on the routed top a buffer's slew reached the
# 320 ps limit at about 150 um of wire (BUFx2 172 um 406 ps, BUFx4 165 um 399 ps, BUFx6f
# 264 um 656 ps), the router took up to 2.15 times a net's placed span through the south
# band (123 um placed, 264 um routed), and placement estimated those nets at 100 to 120 ps.
set place_repair_options {-case_ports -max_wire_length 70}
set place_case_lifted {scan_en 0}
# Clock gates farther than this from the centre of their registers are moved there before the
# electrical repair: the merge queues' gates stood up to 114 um from their entries, and the
# tree reached those over 300 um of wire from a buffer beside each gate.
set gate_distance 20
# A gate whose registers span more than this (um, half-perimeter) gets a copy for each part of
# them. A merge queue entry's 73 registers spanned up to 59 x 255 um, and the first net of its
# gate's tree, 280 um long, took 104 ps routed where the tree builder had priced 53 ps, which
# put those registers 75 ps after the mean arrival at SS.
set gate_split_span 150

# SCAN CHAINS
# Chains 0 to 31 on clk, chain k through chain k % 4 of bank k / 4; chain 32 on pclk.
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} pclk {32}}
set scan_band 4.32

# CLOCK TRUNK
# Repeaters up the middle of the spine from the clk pin to the root level with the centre of
# the bank clock pins, and the H from there to the bank pins.
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_step 150

# ROUTING
# On the global routes the top repairs setup alone. repair_design there buffered 17,000 nets
# into or over the banks for sharper edges, and hold repair padded the 1,152 SM inputs once
# more, and together they took the south band from 5,092 gcell edges over their adjusted
# capacity to 11,008. Hold is repaired after the tree; on the global routes only ends with the
# setup slack for it get a fast buffer (pad), since the bank's walk outputs into the spine's
# walk registers missed hold by up to 20 ps there and after routing. A route with overflow is
# taken on to detailed routing, so that its markers and slack can be read.
set groute_repairs {setup pad}
# The global routes read the SM output registers' clock early at FF, and setup repair there
# padded sm_rsp_ready's shared buffer tree for hold with up to three cells (100 ps at SS) that
# every output register then paid for. That tree gets no padding on the global routes; the
# routed rounds pad on extracted wires what it needs.
set groute_hold_kept_off {sm_rsp_ready}
# The global routes sent clock nets of the merge FIFOs round the south band's congestion, to
# 250 ps of slew and 200 ps of skew, so the top's clock nets go first, each within a quarter
# over its span.
set clock_route_stretch 1.25
set route_congestion -allow_congestion
# The first round takes hold padding out down to 8 ps of hold at FF, and the second pads again
# to 12 ps on the first round's extracted wires, because the final extraction reads up to 12 ps
# less than that round's own estimate. With 10 ps in both rounds, the SM request inputs kept up
# to 27 ps of hold slack at FF and missed setup at SS by 36 ps. An end that misses setup as
# well gets no padding from them; the last round pads what still misses.
set eco_hold_margin 12
# Sign-off read the SM request inputs' hold 5 to 10 ps below the flow's extraction at FF, in
# part because its extraction takes the trunk's wide wire at the default width, which makes the
# clock later and its derate larger. The last round pads such ends to 10 ps where setup has room
# for a fast buffer; at 8 ps the final extraction read +6.8 ps and sign-off +0.01 ps.
set eco_last_margin 10
set release_margin 12
set eco_first_margin 8
# Nets from the spine beside the first pair into the south band's top row, and the scan enable
# to clock gates that setup repair moved after the tree, are routed at two to four times their
# span there, so each routed round buffers those left over the slew limit.
set eco_slew_buffer BUFx6f_ASAP7_75t_L

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis. They carry
# only supply straps, so their capacitance is taken from M7.
set upper_layer_rc {M8 8.4e-3 1.47e-1 M9 8.9e-3 1.47e-1}
