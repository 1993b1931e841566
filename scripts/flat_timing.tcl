set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORTS)
set start [clock seconds]
file mkdir $reports
source flow/settings/kit.tcl

# LIBRARIES
# The corner's cells and the SRAMs' typical view. The bank is timed from its netlist, so its
# own Liberty view is not read.
foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes tarpon_tlb]} {
  error "the top does not link from $::env(TOP_NETLIST) and $::env(BANK_NETLIST)"
}
set banks [lsort [lmap cell [get_cells -filter "ref_name == tlb_bank" *] { get_full_name $cell }]]
if {![llength $banks]} {
  error "$::env(TOP_NETLIST) places no tlb_bank"
}
puts "banks: [join $banks]"

# PARASITICS
# A net of the files that the netlist lacks is only warned of, so every warning fails here.
tee -variable messages [list read_spef $::env(TOP_SPEF)]
foreach bank $banks {
  tee -variable messages -append [list read_spef -path $bank $::env(BANK_SPEF)]
}
set warnings [lsearch -all -inline [split $messages \n] {*WARNING*}]
if {[llength $warnings]} {
  set file [open $reports/spef_warnings.rpt w]
  puts $file [join $warnings \n]
  close $file
  error "[llength $warnings] warnings from the parasitics; see $reports/spef_warnings.rpt"
}

# ANNOTATION
# Every driver with a load must have its net's parasitics from one of the files. Outputs that
# drive nothing (spare adder carries, unread SRAM bits) have no net in either and are left out.
report_parasitic_annotation -report_unannotated > $reports/annotation_all.rpt
set file [open $reports/annotation_all.rpt]
set lines [split [read $file] \n]
close $file
set missing {}
set listing [open $reports/unannotated.rpt w]
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set kind [expr {$partial eq "" ? "none" : "part"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && $kind eq "none"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      continue
    }
  }
  set level [lindex [split [string map {\\ {}} $name] /] 0]
  if {$level ni $banks} {
    set level top
  }
  dict incr missing $level
  puts $listing "$level $kind $name"
}
close $listing
foreach level [concat top $banks] {
  set count [expr {[dict exists $missing $level] ? [dict get $missing $level] : 0}]
  puts "annotation: $level $count nets without parasitics"
}
if {[dict size $missing]} {
  error "nets without parasitics in [join [dict keys $missing] {, }]; see $reports/unannotated.rpt"
}

# CONSTRAINTS
# The port budgets count from the built tree, as in the final stage.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only the walker's SRAMs. The bank's way SRAMs have the same
# typical-only view, so they get the bank's own 10% here.
set way_srams [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $way_srams
set_timing_derate -late 1.10 -cell_delay $way_srams
set_timing_derate -early 1.10 -cell_check $way_srams
set_timing_derate -late 1.10 -cell_check $way_srams

# FIGURES
set figures [list "mode $mode" "corner $corner"]
proc figure {name value} {
  global figures
  lappend figures "$name $value"
  puts "figure $name $value"
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $side path [join $args]"
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# WORST PATHS
# The worst path of each group, the worst first.
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew capacitance} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {slew capacitance} -digits 1 > $reports/hold.rpt
figure setup_ps [worst max]
figure hold_ps [worst min]

# BANK BOUNDARY
# Paths from a register of the top to a register of any bank, and back.
set top_registers {}
set bank_registers {}
foreach cell [all_registers] {
  if {[lindex [split [get_full_name $cell] /] 0] in $banks} {
    lappend bank_registers $cell
  } else {
    lappend top_registers $cell
  }
}
puts "registers: [llength $top_registers] in the top, [llength $bank_registers] in the banks"

foreach {direction from to} [list into_bank $top_registers $bank_registers from_bank $bank_registers $top_registers] {
  foreach {side check} {max setup min hold} {
    report_checks -from $from -to $to -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew capacitance} -digits 1 > $reports/${direction}_$check.rpt
    figure ${direction}_${check}_ps [worst $side -from $from -to $to]
  }
}

figure seconds [expr {[clock seconds] - $start}]
set file [open $reports/figures.txt w]
puts $file [join $figures \n]
close $file
