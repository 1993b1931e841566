run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_outline_125,tlb_bank,place,41.6,0,11.2,-,-,9631,outline 125.28 um from partial RTL; utilization 66.8% on the first full RTL
bank_outline_130,tlb_bank,place,47.6,0,10.4,-,-,9879,outline 129.6 um; utilization 60.6%
bank_reset_540,tlb_bank,place,-116.3,-180024,10.5,-,-,9846,every spine port and rst_n at 540 ps; reset tree misses
bank_reset_200,tlb_bank,place,14.8,0,10.5,-,-,9846,spine ports at 540 ps and rst_n at 200 ps
top_first_place,tarpon_tlb,place,-173.5,-36638,4.7,-,-,148852,first top placement with the 129.6 um bank abstract
top_port_strip_all,tarpon_tlb,place,-616.9,-371305,14.1,-,-,-,SM and walk port flops and clock gates held in edge strips
top_port_strip_outputs,tarpon_tlb,place,-279.0,-89894,16.5,-,-,-,only output flops and clock gates held in edge strips
top_no_strip,tarpon_tlb,place,-214.6,-71389,9.0,-,-,-,strips removed; the flow keeps this
top_spine_38,tarpon_tlb,place,-82.1,-14981,6.7,6660 edges,-,-,spine 38.88 um; global route probe: 4727 nets across the spine mouth for 4538 tracks
top_spine_60,tarpon_tlb,place,-111.8,-15365,9.4,9 edges,-,-,spine 60.48 um
top_spine_69,tarpon_tlb,place,-20.7,-330,9.8,0,-,-,spine 69.12 um; the flow keeps this
bank_place,tlb_bank,place,15.4,0,10.5,0,-,9845,37499 cells at synthesis; timed again from the saved database; the current bank
top_effort_normal,tarpon_tlb,place,-55.4,-20617,10.3,-,-,-,77154 cells; router's tool at its normal effort
top_effort_high,tarpon_tlb,place,-32.5,-3753,4.7,-,-,-,same netlist at high effort; the flow keeps this
top_sm_pins_edge,tarpon_tlb,place,-40.7,-1275,8.8,-,-,-,77230 cells; SM pins over the whole south edge 0.144 um apart
top_sm_pins_spine,tarpon_tlb,place,22.3,0,5.7,0,-,-,same netlist; SM pins 0.096 um apart ending at the spine's east side; the flow keeps this
top_place,tarpon_tlb,place,-22.7,-1487,4.7,0,-,-,77191 cells; timed again from the saved database; the current top
bank_route_abutted,tlb_bank,route,4.7,0,1.2,0,3,10356,first detailed route; stacked SRAMs abutted; 3 M4 spacing markers at rd_out[0] of the upper SRAMs; slack at global route
bank_sram_shared_leaf,tlb_bank,final,1.3,0,2.5,0,0,10416,SRAMs hung on the nearest flop's leaf net; two SRAMs on one leaf; 88.7 ps clock slew at TT
bank_port_hold,tlb_bank,final,2.2,0,-7.5,0,0,10416,each SRAM on a buffer of its own (37.6 ps at TT); hold misses at iv_cluster to u_invalidate.tag after extraction
bank_routed_eco,tlb_bank,final,1.7,0,4.4,0,0,10413,fast buffer on left-over hold pins and one repair round on the extracted routes
bank_signoff_layout,tlb_bank,signoff,2.7,0,4.4,0,0,10413,sign-off --only timing;layout: all pass but sdc (scan ports without a budget entry); IR 0.44%; utilisation 64.1%
bank_scan_groups,tlb_bank,final,-0.0,-0.0,4.6,0,0,10201,chains ordered by clock gate; CTS hold buffers 3708 to 1890; utilization 63%; two repair rounds on extracted routes
top_cts_trunk,tarpon_tlb,cts,-193.0,-50005,0.7,-,-,-,trunk to a mid-height root; mean latency 591 ps SS and 371 FF; about 30000 hold buffers
top_groute_first,tarpon_tlb,groute,-524.1,-96954,-55.1,32 edges,-,-,not converging; before repair 3 edges short; repair added 18861 buffers and 25680 hold buffers; stopped at GRT-0232
top_groute_scan_groups,tarpon_tlb,groute,-488.4,-135626,-224.2,20 edges,-,-,chains by clock gate halved CTS hold buffers (15500); repair added 20451 and 33800 buffers; stopped at GRT-0232
bank_signoff_whole,tlb_bank,signoff,3.6,0,1.4,0,0,10175,whole sign-off: 24 checks pass; coverage mutants and gatesim fail on the unit's testbench; IR 0.46%; utilisation 62.6%; SRAM clock buffers BUFx6f
top_route_capped,tarpon_tlb,route,-602.8,-291244,-125.7,2 edges,13107,-,hold repair at global route held to 5% and overflow allowed; the router ended the call with 13107 markers; extraction refused 3088 faults
top_route_rtl_update,tarpon_tlb,final,-262.9,-141923,-35.7,4 edges,23696,154784,top RTL changed by the timing work; GR after repair -255.6 and hold -171.9; final read on a layout with router markers; port-register skew 85.4 ps SS and 65.2 FF
top_e1_caps,tarpon_tlb,place,-53.0,-5376,9.6,-,-,-,density caps 20% and 30% over the spine at pairs 0 and 1; mouth 73/67/57%
top_e2_band,tarpon_tlb,place,-76.3,-12293,5.1,-,-,-,e1 with an 82.08 um south band; mouth 48/43/39%
top_e3_hard,tarpon_tlb,place,-231.7,-119941,9.0,-,-,-,no cells in the spine at pair 0
top_e4_strips,tarpon_tlb,groute,-308.5,-277665,-35.7,6574 edges,-,-,e2 with SM port register strips; placed -8.1 ps; design and hold repair at global route added about 32000 buffers
top_e5_density,tarpon_tlb,groute,-267.7,-58791,-48.7,2631 edges,-,-,e4 at 45% density and 25% strips; before repair
top_e6_merge_south,tarpon_tlb,place,-440.6,-543857,-0.3,-,-,-,merge queues held in the south band
top_e8_enable,tarpon_tlb,cts,-188.4,-149131,0.8,-,-,-,RTL with enable-loaded response registers; placed -114.4 ps
top_e10_cap0,tarpon_tlb,groute,-452.2,-282530,-45.5,11008 edges,-,-,cap over pair 0 alone; before repair -271.1 ps and 5092 edges
top_e12_east,tarpon_tlb,groute,-,-,-,52805 edges,-,-,response pins and merge east of the spine; placed -39.7 ps; global route failed
top_e13_design,tarpon_tlb,route,-,-,-,-,410,-,kept floorplan with design repair at global route; router stopped at 410 markers
top_kept_53c0bc4,tarpon_tlb,final,-231.6,-94810,-21.1,0,0,-,kept floorplan; setup repair alone at global route; 154 slew violations
top_kept_782e5cb,tarpon_tlb,final,-120.2,-105279,-10.1,0,0,-,same flow on the walker RTL that reads every data input; 38 slew violations
bank_signoff_run3,tlb_bank,signoff,3.6,0,1.4,0,0,6953,whole sign-off: 27 checks pass; record failed on two new bench figures
top_signoff_layout,tarpon_tlb,signoff,-125.9,-114300,-8.1,0,0,-,layout and timing checks; DRC LVS grid placement pass; 30 slew pins; IR 3.4% and 4.4% on the first bump grid
top_signoff_ir,tarpon_tlb,signoff,-,-,-,-,-,-,IR 1.78% VDD and 2.49% VSS on bumps at 40.32 um a rail
bank_signoff_run4,tlb_bank,signoff,3.6,0,1.4,0,0,6953,whole sign-off: SIGNOFF PASS with 28 checks
top_equiv_hold,tarpon_tlb,signoff,-,-,-,-,-,-,equiv and rtl pass with the banks' scan inputs held low under [[inserted]]
top_response_gates,tarpon_tlb,groute,-381.6,-124846,-,-,-,-,50 small clock gates on the SM response and next registers: gates miss by 96-114 ps (ICG setup 57 ps); outputs -148 ps; not taken
top_whole,tarpon_tlb,signoff,-125.9,-114300,-8.1,0,0,-,whole sign-off at 68570e2: SIGNOFF FAIL; 25 pass; gatesim fails (RTL checks before reset); IR 2.87% and 2.50% with bank power; slack and electrical open
bank_signoff_run5,tlb_bank,signoff,3.6,0,1.4,0,0,6953,whole sign-off at e55ccc3: SIGNOFF PASS with 27 checks
top_rtl_checks,tarpon_tlb,signoff,-,-,-,-,-,-,design bench coverage gatesim mutants at e55ccc3: all pass; gatesim 24 of 24
top_upper_straps,tarpon_tlb,signoff,-130.5,-111004,-19.8,0,0,-,M8 and M9 straps 2.0 um every 10.08 um: IR 1.80% and 1.51% with bank power; summed 2.26% and 1.94%; not yet in the flow (no DRC or routing check)
top_grid,tarpon_tlb,final,-130.5,-111004,-19.8,0,0,-,M8 and M9 straps 2.0 um every 10.08 um in the flow; hold -19.8 ps into the spine's walk registers
top_hold_pad,tarpon_tlb,final,-131.3,-110859,-8.3,0,0,-,hold padding on the global routes (422 buffers where setup carries them); committed 19811f7; flat timing into the banks +6.5 ps
top_useful_skew,tarpon_tlb,groute,-157.6,-83258,-28.2,-,-,-,tree with -useful_skew 40 and -max_skew 80: nothing gained by skew on purpose; not taken
top_response_ring,tarpon_tlb,groute,-261.8,-141462,-,-,-,-,response entries in a ring of three (ready loads 37 registers); outputs -261.8 ps and ready paths -133.8 ps; not taken
top_ready_pin,tarpon_tlb,groute,-239.4,-75619,-45.9,-,-,-,sm_rsp_ready in the middle of its pin group and the ready toggles in the response strip; ready paths -146.3 ps; not taken
top_whole2,tarpon_tlb,signoff,-129.0,-101800,-14.6,0,0,-,whole sign-off at 19811f7: SIGNOFF FAIL; 26 pass; ir passes at 1.80% and 1.52% but its pending row was stale; slack and electrical open; summed IR 2.26%
top_ir2,tarpon_tlb,signoff,-,-,-,-,-,-,--only power and ir at 19811f7 with the ir row removed: both pass; 1.80% VDD and 1.52% VSS
bank_tree_slew60,tlb_bank,cts,1.1,-,6.1,-,-,-,tree aimed at 60 ps slew: latency 232.6-250.7 ps against 274.8-282.3 ps; not taken
top_equiv_synth,tarpon_tlb,equiv,-,-,-,-,-,-,RTL against 1_synth.v with the synthesis stages readable: equivalent in 14 s
top_equivalence,tarpon_tlb,equiv,-,-,-,-,-,-,RTL against 9_final.v with the box modules appended to the synthesis stages: equivalent in 17 s (undecided after 1084 s before)
bank_equivalence,tlb_bank,equiv,-,-,-,-,-,-,RTL against 9_final.v with the same job: equivalent in 8 s
top_equiv_fault,tarpon_tlb,equiv,-,-,-,-,-,-,cell _092328_ changed from AND2 to OR2 in a copy of 9_final.v: not equivalent in 36 s; first difference at bank input lk_valid[3]
bank_tree_stock,tlb_bank,cts,-,-,-,-,-,-,stock LVT tree at a 45 ps aim: mean arrival 271.0 ps SS and 163.7 ps FF at the clock-tree stage; seven levels
bank_tree_slvt60,tlb_bank,cts,-,-,-,-,-,-,SLVT x8 to x16f at 60 ps: 200.5 and 133.0 ps; a 70 ps aim gave 213.7 and 141.6 ps
bank_tree_cluster,tlb_bank,final,4.9,0,3.1,0,0,-,SLVT with leaf clusters of 40 sinks within 50 um at 60 ps: 179.2 and 118.6 ps routed; 56.9 ps slew at TT
bank_tree_55,tlb_bank,final,8.1,0,3.5,0,0,-,as bank_tree_cluster at a 55 ps aim: 182.7 and 120.6 ps; 46.2 ps at TT; committed 52adfeb
bank_signoff_run6,tlb_bank,signoff,6.3,0,4.9,0,0,6877,whole sign-off at 52adfeb: SIGNOFF PASS with 27 checks (lock not compared: run from a second checkout); layout unchanged byte for byte since
top_tree_bank,tarpon_tlb,cts,-136.5,-77206,0.3,-,-,-,new bank tree alone with SLVT top tree buffers: top registers about 590 ps at SS; global-route repair overflowed (17052) and read -514 ps; stopped
top_tree_h,tarpon_tlb,cts,-119.5,-37332,6.0,-,-,-,BUFx24 trunk every 150 um and a fixed H to the bank pins: bank pins 300 ps and registers about 524 ps at SS; stopped in routing
top_tree_register_root,tarpon_tlb,cts,-131.0,-,4.1,-,-,-,registers on a root buffer of their own: bank pins 288 ps but registers 533 ps; not taken
top_tree_cluster,tarpon_tlb,groute,-289.6,-,-11.4,-,-,-,the bank's leaf clusters at the top: merge FIFO clock nets at 250 to 340 ps of slew on the global routes; not taken
top_tree_distance,tarpon_tlb,cts,-114.9,-36951,0.6,-,-,-,60 um bound between tree cells: latency up to 625 ps; not taken
top_tree_pins,tarpon_tlb,final,-98.5,-38795,-25.9,0,0,-,response pins east of the spine and 20% slew and load margins at placement: mean 510.6 ps SS and 357.2 ps FF; 162 pins over the slew limit (scan enable)
top_release,tarpon_tlb,final,-68.9,-22299,-4.6,0,0,-,top_tree_pins with surplus hold padding taken out on the routed top: request inputs -116 to -30 ps
top_ready_mux,tarpon_tlb,final,-67.0,-11931,5.0,0,0,-,ready selects the output register's value last and the scan enable is buffered at placement: ready paths -65.7 ps; 102 pins over the slew limit; 31.9 ps port skew at SS
top_ready_tree,tarpon_tlb,cts,-75.8,-15549,0.8,-,-,-,eight BUFx12f at the centres of the ready loads: undone by setup repair; not taken
top_eco_slew,tarpon_tlb,eco,-,-,-,-,32,-,repair_design in the routed ECO stage: 1705 buffers and 1220 resized cells; the router stayed at 32 violations; stopped
top_clock_first,tarpon_tlb,final,-100.2,-25711,1.1,0,0,-,committed a22213d: clock nets routed first within a quarter over their span; mean 480.5 ps SS and 338.4 ps FF; port skew 15.9 ps; 62 pins over the slew limit
top_whole3,tarpon_tlb,signoff,-101.1,-20000,-2.3,0,0,19158,whole sign-off at 93ba404 (layout of a22213d): SIGNOFF FAIL; 26 pass; slack and electrical open; levels failed because the bank run predates the top RTL in its bench; 54 slew pins and axi_arready without a port buffer
bank_signoff_run7,tlb_bank,signoff,6.3,0,4.9,0,0,6877,whole sign-off at 93ba404 (the top's commit): SIGNOFF PASS with 28 checks; lock passes
top_levels3,tarpon_tlb,signoff,-,-,-,-,-,-,--only levels at 93ba404 after bank_signoff_run7: passes
ir_sum3,both,signoff,-,-,-,-,-,-,make ir-sum on bank_signoff_run7 and top_whole3: 2.229% VDD and 1.933% VSS (at most 3%)
signoff_dry3,both,signoff,-87.0,-,-6.7,-,-,-,make signoff-dry on bank_signoff_run7 and top_whole3: 9 of 11 pass; flat timing and the clock check fail
top_wire100,tarpon_tlb,final,-118.4,-32487,1.1,0,0,-,placement cuts wires at 100 um and repairs the scan enable free: 19 pins over the slew limit but a gated clock branch at 291 ps; not taken (runs/top_slew_wires.rst)
top_wire70,tarpon_tlb,final,-74.6,-26023,1.1,0,0,-,committed c1b887f: wires cut at 70 um at placement and the scan enable repaired free; axi_arready buffered again; 30 pins over the slew limit; request inputs -36.0 ps; mean clock 515.9 ps SS
top_wire70_cts,tarpon_tlb,final,-100.7,-18216,0.6,0,0,-,top_wire70 with slew and wire length repaired again after the tree: 6350 buffers and -361.7 ps at the tree stage; 18 pins over the slew limit and a gated clock branch at 330 ps; not taken
top_repeaters,tarpon_tlb,final,-114.3,-27265,-0.8,0,0,-,top_wire70 with a repeater on each net over the slew limit on the global routes (10) and ports meeting buffers alone counted as buffered: 17 pins over the slew limit; not taken
top_mutants_27f18c2,tarpon_tlb,signoff,-,-,-,-,-,-,--only bench coverage mutants at 27f18c2: survivors 5 105 108; 7 9 100 caught by the new bench checks
top_mutants_6af4754,tarpon_tlb,signoff,-,-,-,-,-,-,--only bench coverage mutants at 6af4754: 96.7% and 95% (survivors 5 and 105 without a port-visible effect); coverage 99.80% and 99.40%
release_c1b887f,both,signoff,-83.1,-45650,5.3,0,0,19449,make signoff from a clean clone of c1b887f (10557 s): bank SIGNOFF PASS 29; top SIGNOFF FAIL 27 pass (slack -83.1 ps SS; 32 slew pins; record stale); flat -68.9/-5.0 ps; clock spread +88.9 ps; 11 of 14 items pass
views_c1b887f,both,views,-,-,-,-,-,-,make views on the release layouts: 38 checks pass
bank_mutants_6af4754,tlb_bank,signoff,-,-,-,-,-,-,--only bench coverage mutants at 6af4754: 93.3% and 95% (survivors 4 10 92 without a port-visible effect); coverage 99.31% and 99.27%
record_c1b887f,tarpon_tlb,signoff,-83.1,-,5.3,-,-,-,--only slack --record on the release layout of c1b887f: setup -83.1 ps and hold +5.3 ps written to runs/signoff.csv (the other recorded figures are those of top_whole3 within the record check's tolerance)
top_recut,tarpon_tlb,final,-122.5,-19362,3.0,0,0,-,placement cuts wires at 70 um again after setup repair and slew is repaired again after the tree: -434 ps at placement and 41 pins over the slew limit; not taken (runs/top_routed_rounds.rst)
top_recut_margin4,tarpon_tlb,final,-122.5,-10519,0.8,0,0,-,top_recut with both routed rounds at 4 ps of hold: 42 pins over the slew limit; not taken
top_margin4,tarpon_tlb,final,-74.7,-17314,-5.1,0,0,-,both routed rounds keep 4 ps of hold: the SM request inputs leave the worst paths but hold misses by 5.1 ps at FF; not taken
top_eco_slew2,tarpon_tlb,final,-74.9,-25931,1.0,0,0,-,each routed round buffers the nets still over the slew limit halfway along their route: 2 pins over the limit (30 before)
top_trunk_kept,tarpon_tlb,final,-75.2,-16567,-16.4,0,0,-,the ready tree held out of the routed rounds' hold repair: 292 output-register ends left without padding; not taken
top_margin4_10,tarpon_tlb,final,-73.1,-17714,-1.8,0,0,-,slew buffers with the first routed round at 4 ps of hold and the second at 10 ps: one request input misses hold; not taken
top_hold_over_setup,tarpon_tlb,final,-92.7,-29214,-1.5,0,0,-,top_margin4_10 with the last round's hold repair allowed to break setup and padding of eight ends or fewer moved off shared nets: a third hold cell on the ready trunk; not taken
top_margin4_12,tarpon_tlb,final,-75.6,-17716,1.0,0,0,-,committed 48a863f: slew buffers with the first routed round at 4 ps of hold and the second at 12 ps: no pin over the slew limit in the flow (scan enable free)
top_gate_clones,tarpon_tlb,cts,-78.0,-19319,5.2,-,-,-,the tree builder allowed to copy clock gates: the tree came out as before; stopped (runs/top_clock_gates.rst)
top_gates_moved,tarpon_tlb,final,-90.5,-20043,-2.6,0,0,-,175 clock gates moved to the centre of their registers at placement: tree -74.9 ps and global routes -163.2 ps but three hold cells on the ready tree; not taken
top_ready_tree_free,tarpon_tlb,final,-50.2,-3933,-9.8,0,0,-,top_gates_moved without hold padding on the ready tree on the global routes: mean clock 465.3 ps SS; the second routed round moved the request registers' clock 9 ps later at FF; not taken
top_last_round,tarpon_tlb,final,-77.2,-13502,-5.7,0,0,-,top_ready_tree_free with a last round padding 1212 pins that missed hold: hold still missed; not taken
top_gates_last12,tarpon_tlb,final,-50.3,-14868,2.4,0,0,-,top_last_round with 12 ps of hold in both rounds: one pin over the slew limit; not taken
top_gates_last8,tarpon_tlb,final,-66.1,-9517,3.0,0,0,-,committed 0e24200: top_last_round with 8 ps in the first round and 12 in the second: mean clock 461.6 ps SS and 331.7 ps FF; no pin over the slew limit (scan enable free)
signoff_48a863f,both,signoff,-,-,-,-,-,-,make signoff at 48a863f: bank SIGNOFF PASS 28; the top's run stopped when the disk filled (experiment folders); not repeated since 0e24200 changed the layout
signoff_0e24200,both,signoff,-72.0,-28760,4.4,0,0,19725,make signoff at 0e24200 (11593 s): bank SIGNOFF PASS 28; top SIGNOFF FAIL 27 pass (slack -72.0 ps SS and -14.4 ps TT open; electrical failed only on its stale pending row); flat -57.2/-5.4 ps; clock spread +74.6 ps; 11 of 14 items pass
electrical_601f8b0,tarpon_tlb,signoff,-,-,-,-,-,-,--only electrical at 601f8b0 (the layout of 0e24200 with the electrical pending row removed): 13 of 13 items pass
views_0e24200,both,views,-,-,-,-,-,-,make views on the layouts of 0e24200: 38 checks pass
ci_bee4c75,both,ci,-,-,-,-,-,-,make ci in a clean clone of bee4c75 with an empty build folder: 15 of 15 steps pass in 1481 s
top_router_aim,tarpon_tlb,global_route,-1738.4,-1980999,-64.3,-,-,-,copy of 0e24200 from placement with the router's tool aiming its timing at sign-off by its own defaults (tools notes): after the tree -375.9 ps against -74.9; far from the sign-off command's reading; stopped; not taken
top_queue_region,tarpon_tlb,route,-122.6,-,-38.2,-,-,-,copy of 0e24200 from global placement with the merge queue entries in a region east of the spine in the south band (runs/top_late_clusters.rst): wire +12.6% and routed setup -122.6 against -54.8 ps; stopped after the first routed round; not taken
top_clock_distance,tarpon_tlb,final,-83.2,-18365,1.8,-,-,-,copy of 0e24200 from the tree with at most 100 um between tree cells (runs/top_late_clusters.rst): 184 more tree buffers; top mean clock 505.9 against 461.6 ps and spread +84.9 against +79.7 ps at SS; not taken
top_close_reachable,tarpon_tlb,final,-71.7,-18355,0.6,-,-,-,copy of 0e24200 from placement with the router's tool closing the ends within reach past the worst (tools notes): merge paths met but the tree 34 ps later and the SM ports worse; not taken
top_gate_copies,tarpon_tlb,final,-59.7,-9298,6.2,-,-,-,copy of the records commit after 0e24200 from placement with 48 clock gates of spread registers copied (67 copies): registers of both levels within 26.5 ps of the mean at SS and 15.9 ps at FF by the flow's extraction (runs/top_gate_copies.rst); taken at ba4e3dc
top_gate_copies_close,tarpon_tlb,final,-53.8,-32240,3.9,-,-,-,top_gate_copies with the router's tool closing the ends within reach: SM request inputs -38.1 ps over 1142 ends and TNS -32.2 ns; not taken
top_equivalence_copies,tarpon_tlb,equivalence,-,-,-,-,-,-,top_gate_copies netlist: the one-step proof undecided after 492 s; two steps (RTL to synthesis with stages then synthesis to routed register by register) equivalent in 17 s; bank in 9 s; a changed gate fails the second step
top_gate_copies_slack,tarpon_tlb,signoff,-54.5,-5719,-2.2,-,-,-,signoff --only slack and electrical on the layout of top_gate_copies (= ba4e3dc): setup -54.5 ps SS (366 ends) and TT met; hold -2.2 ps FF (56 SM request ends); electrical 13 of 13
top_port_hold,tarpon_tlb,signoff,-54.5,-12950,-1.1,-,-,-,top_gate_copies with the last round padding port-input ends under 8 ps of hold (600 pins); signoff --only slack: hold -1.1 ps (6 ends) but 910 setup ends; not taken
ci_72aec39,both,ci,-,-,-,-,-,-,make ci CI_CORES=3 in a clean clone of 72aec39 with an empty build folder beside a sign-off run: 15 of 15 steps pass in 1607 s; both layouts byte for byte those of ba4e3dc
views_72aec39,both,views,-,-,-,-,-,-,make views in that clone: 38 checks pass
signoff_ba4e3dc,both,signoff,-54.5,-5719,-2.2,0,0,18962,make signoff at ba4e3dc (8748 s): bank SIGNOFF PASS 28; top SIGNOFF OPEN 28 pass (slack: setup -54.5 ps SS on 366 ends and hold -2.2 ps FF on 56 SM request inputs; TT met); flat -54.7/-3.2 ps; clock spread -20.9/+28.0 ps passes; 12 of 14 items pass
top_queue_reads,tarpon_tlb,final,-77.7,-10597,3.2,-,0,-,the merge queues read at both registered pointers (review M3) from synthesis (runs/top_trunk_heads.rst): toggle paths gone but the router rebuilt the ready multiplexer into three gates; sign-off --only slack -72.7 ps SS (363 ends) and hold -1.3 ps FF (17 ends); judged with the trunk
top_wide_trunk,tarpon_tlb,final,-79.6,-12025,4.9,-,0,-,the clock trunk 0.16 um wide from the placement of ba4e3dc (runs/top_trunk_heads.rst): flow mean 423.1/289.6 ps SS/FF against 463.7/331.6; a coalescer net routed at 8x its span; sign-off --only slack -82.6 ps SS (417 ends) and hold -4.6 ps FF (2 ends); judged with the reads
top_trunk_reads,tarpon_tlb,final,-43.5,-6526,6.2,-,0,-,both changes from the placement of top_queue_reads (runs/top_trunk_heads.rst): sign-off --only slack -46.6 ps SS (563 ends; 6.90 ns) and hold -1.3 ps FF (1 end); taken
top_last_release,tarpon_tlb,final,-40.1,-5614,6.2,-,0,-,top_trunk_reads with the last routed round taking out padding that ends missing setup no longer need (61 cells): sign-off -46.6 ps SS (519 ends; 6.11 ns) and hold -1.3 ps FF (1 end); taken
top_last_margin,tarpon_tlb,final,-40.1,-5632,6.8,-,0,-,top_last_release with the last round padding ends to 8 ps of hold where setup has room (20 pins): sign-off setup -46.6 ps SS (528 ends; 6.13 ns) and hold +0.01 ps (passes); the committed margin is 10 ps
ci_6d48493,both,ci,-,-,-,-,-,-,make ci CI_CORES=3 in a clean clone of 6d48493 (layouts of 8946bb2): 14 of 15 steps pass in 1751 s; the top's second equivalence step ended undecided at the SM output register behind 36 gate copies (runs/top_equivalence.rst)
signoff_8946bb2,both,signoff,-46.6,-6214,0.0,0,0,19356,make signoff THREADS=8 RELEASE_CORES=12 in a fresh clone of 8946bb2 with an empty build folder (8604 s): bank SIGNOFF PASS 28; top SIGNOFF OPEN 28 pass (slack: setup -46.6 ps SS on 557 ends; hold +0.01 ps FF passes; TT met); flat -37.5/-1.2 ps; equivalence of the top undecided (fixed at a669cd4); other items pass
equivalence_30f60ba,both,equivalence,-,-,-,-,-,-,make release-equivalence_tarpon_tlb release-equivalence_tlb_bank in the clone of that run pulled to 30f60ba (layouts unchanged): both pass (14 s and 6 s)
ci_a669cd4,both,ci,-,-,-,-,-,-,make ci CI_CORES=3 in a clean clone of a669cd4 with an empty build folder beside the sign-off run: 15 of 15 steps pass in 1742 s; both layouts byte for byte those of signoff_8946bb2
views_a669cd4,both,views,-,-,-,-,-,-,make views in that clone: 38 checks pass
ci_fa65908,both,ci,-,-,-,-,-,-,make ci CI_CORES=8 in a clean clone of fa65908 with an empty build folder and an empty HOME: 15 of 15 steps pass in 1209 s; both layouts byte for byte those of signoff_8946bb2
pending_slack_items,both,flow check,-40.1,-,6.8,-,0,-,flow check at 84d68d1 with the top's row narrowed to setup/func/SS: a made-up report (setup -40.1; hold -25.0; shift hold -30.0) fails both hold figures (exit 1); the layouts built at bc05fe2 pass both levels (runs/pending_slack_items.rst)
bench_items_a7aed48,tarpon_tlb,bench,-,-,-,-,-,-,make release-four_banks release-random_start at a7aed48 (RTL of d424c59): 3.327 hitting lookups a cycle at four banks; 36 of 36 reset runs from random starts 1 to 12 pass (runs/bench_targets.rst)
signoff_bc05fe2,both,signoff,-46.6,-6214,0.0,0,0,19356,make signoff THREADS=8 RELEASE_CORES=12 in a fresh clone of bc05fe2 with an empty build folder (16848 s): layouts byte for byte those of signoff_8946bb2; bank SIGNOFF PASS 27; top SIGNOFF OPEN 27 pass (open item setup/func/SS -46.6 ps; other slack items pass); lock not applicable in the clone and passing on its own; flat -37.5/-1.2 ps; 12 of 13 own items pass with four_banks 3.327 and random_start 36 of 36
ci_bc05fe2,both,ci,-,-,-,-,-,-,.ci/run with CI_CORES=6 and an empty HOME in a clean clone of bc05fe2 with an empty build folder beside the sign-off run's timing audit: 15 of 15 steps pass in 2055 s; both layouts byte for byte those of signoff_8946bb2; top flow check -40.1 ps listed under setup/func/SS
