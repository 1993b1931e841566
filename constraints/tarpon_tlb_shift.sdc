source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clocks in phase.
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The walker's SRAMs have only a typical view, so they carry 10%, and their setup and
# hold checks grow by 10% both ways.
set srams [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# TESTER BUDGETS
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
# Chains 0 to 31 run on clk and chain 32 on pclk.
set core_chains {}
for {set chain 0} {$chain < 32} {incr chain} { lappend core_chains $chain }
set core_inputs [get_ports -filter "direction == input" {sm_* axi_*}]
set core_outputs [get_ports -filter "direction == output" {sm_* axi_*}]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
lappend core_inputs {*}[get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
lappend core_outputs {*}[get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
lappend apb_inputs {*}[get_ports {scan_in[32]}]
lappend apb_outputs {*}[get_ports {scan_out[32]}]
set_input_delay {*}$core_side -max 1000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 1000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$apb_side -max 1000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 1000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# RESET PINS
# As in the functional mode: asynchronous assertion into two-flop synchronizers.
set reset_pins [get_ports {rst_n presetn}]
set_max_delay 740 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# APB TO CORE CROSSING
# As in the functional mode. The functional paths between the clocks stay bounded while the
# chains shift, although the tester runs the clocks in phase.
set_max_delay 740 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
