# The bank's views are timed without the port driver, which the top's own cells replace.
set bank_view 1
set from_stage $::env(FROM_STAGE)
source flow/load.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/tlb_bank.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name tlb_bank_$corner -cell_name tlb_bank $flow_dir/tlb_bank_$corner.lib
}
