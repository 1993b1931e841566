source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 740.74 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Shift paths are timed in the shift mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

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
# The timing views are written without the driver, since the chip's own cells drive the pins.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# SM PORTS
set core_side [at_mean_arrival clk]
set sm_inputs [get_ports -filter "direction == input" sm_*]
set sm_outputs [get_ports -filter "direction == output" sm_*]
set_input_delay {*}$core_side -max 480 $sm_inputs
set_input_delay {*}$core_side -min 0 $sm_inputs
set_output_delay {*}$core_side -max 480 $sm_outputs
set_output_delay {*}$core_side -min 0 $sm_outputs

# WALK PORT
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_side -max 300 $axi_inputs
set_input_delay {*}$core_side -min 0 $axi_inputs
set_output_delay {*}$core_side -max 300 $axi_outputs
set_output_delay {*}$core_side -min 0 $axi_outputs

# APB PORT
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_side -max 2500 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2500 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# RESET PINS
# Both resets are asserted without regard to either clock and enter two-flop synchronizers
# only. They are bounded so that every synchronizer sees the edge in the same cycle.
set reset_pins [get_ports {rst_n presetn}]
set_max_delay 740 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# APB TO CORE CROSSING
# The four-phase handshake passes request and acknowledge through two-flop synchronizers,
# and the command and read data are held until the other side has seen the request. Every
# path between the clocks is bounded to one core period so that held data has settled
# before the synchronized request can select it, and hold is not checked across.
set_max_delay 740 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN PORTS
# In this mode the tester holds the chains' ends still. They are timed from their chain's
# clock with 100 ps outside, so that every link of a chain has a setup and a hold check.
# Chains 0 to 31 run on clk and chain 32 on pclk.
set core_chains {}
for {set chain 0} {$chain < 32} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_input_delay {*}$core_side -max 100 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 100 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$apb_side -max 100 [get_ports {scan_in[32]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$apb_side -max 100 [get_ports {scan_out[32]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[32]}]
