# ARGUMENTS
# The level and its build folder; sources, constraints and boxes come from the environment.
lassign $argv level out_dir
source flow/settings/kit.tcl
file mkdir $out_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF); SRAMs and bank views last.
read_liberty -dont_use $synth_dont_use {*}$cell_libs(SS)
read_liberty {*}$sram_libs
foreach lib $::env(BOX_LIBS) { read_liberty $lib }
read_lef $tech_lef {*}$cell_lefs {*}$sram_lefs
set_tie_cells -high $tie_high -low $tie_low

# REGISTER RULES
# Registers keep their names and polarity, and none is joined or dropped for being constant
# or equal from reset on, so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
foreach box $::env(BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $level {*}$::env(RTL_FILES)
link_design $level
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
report_results
report_checks -path_count 3
report_cell_usage -flat
write_netlist $out_dir/1_synth.v
