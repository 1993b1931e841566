source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 740.74 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift paths are timed in the shift mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry 10%, and their setup and hold
# checks grow by 10% both ways.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# PORT DRIVE AND LOAD
# The bank's timing views are written without the driver, since the top's own cells drive the pins.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# SPINE BUDGETS
# The flow notes derive these from the top: a bus that runs the whole spine, from a band's
# register to the far pair, takes up to 540 ps of the cycle, so the bank keeps 178 ps behind
# each input and before each output. The reset leaves the top's last reset stage beside the
# pair early, because the bank then spreads it to every flop.
set outside [at_mean_arrival clk]

set spine_inputs [get_ports -filter "direction == input" {lk_* rs_* wk_* fl_* iv_*}]
set_input_delay {*}$outside -max 540 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports -filter "direction == output" {lk_* rs_* wk_* fl_* iv_*}]
set_output_delay {*}$outside -max 540 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN PORTS
# In this mode the tester holds the chains' ends still. They are timed from the mean clock
# arrival with 100 ps outside, so that every link of a chain has a setup and a hold check.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
