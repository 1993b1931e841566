set corner $::env(CORNER)
set reports $::env(REPORTS)
set limit $::env(LIMIT_PS)
file mkdir $reports
source flow/settings/kit.tcl

# LIBRARIES AND NETLISTS
foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes tarpon_tlb]} {
  error "the top does not link from $::env(TOP_NETLIST) and $::env(BANK_NETLIST)"
}
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tlb_bank" *] { get_full_name $cell }]]
if {![llength $banks]} {
  error "$::env(TOP_NETLIST) places no tlb_bank"
}

# PARASITICS
# A clock net without parasitics would read early, so every warning fails here.
tee -variable messages [list read_spef $::env(TOP_SPEF)]
foreach bank $banks {
  tee -variable messages -append [list read_spef -path $bank $::env(BANK_SPEF)]
}
set warnings [lsearch -all -inline [split $messages \n] {*WARNING*}]
if {[llength $warnings]} {
  error "[llength $warnings] warnings from the parasitics, the first: [lindex $warnings 0]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# The arrival at a register is taken midway between its early and late rising arrivals, so
# that the 5% derates cancel, as in the flow's final report.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set pins [all_registers -clock clk -edge_triggered -clock_pins]
if {![llength $pins]} {
  error "no register on clk"
}
set listing [open $reports/arrivals.rpt w]
set earliest ""
set latest ""
foreach pin $pins {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level ni $banks} {
    set level top
  }
  set value [arrival $pin]
  if {$earliest eq "" || $value < $earliest} {
    set earliest $value
    set earliest_pin $name
  }
  if {$latest eq "" || $value > $latest} {
    set latest $value
    set latest_pin $name
  }
  dict lappend arrivals $level $value
  dict lappend arrivals all $value
  puts $listing [format "%8.1f %s" $value $name]
}
close $listing

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# FIGURES
set figures [open $reports/figures.txt w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "figure $name $value"
}

set all [dict get $arrivals all]
set all_mean [mean $all]
figure corner $corner
figure registers [llength $all]
figure mean_ps [format %.1f $all_mean]
figure below_mean_ps [format %.1f [expr {$all_mean - $earliest}]]
figure above_mean_ps [format %.1f [expr {$latest - $all_mean}]]
figure spread_ps [format %.1f [expr {$latest - $earliest}]]
figure earliest [format "%.1f ps at %s" $earliest $earliest_pin]
figure latest [format "%.1f ps at %s" $latest $latest_pin]
figure limit_ps $limit

set top [dict get $arrivals top]
figure top_registers [llength $top]
figure top_mean_ps [format %.1f [mean $top]]
figure top_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$top]}]]

# BANK COPIES
# A copy's insertion delay runs from its clock pin, read at the first cells inside, to the
# mean of its own registers.
set insertions {}
foreach bank $banks {
  set net [get_nets -quiet "[string map {[ \\[ ] \\]} $bank]/clk"]
  set inside [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $inside]} {
    error "no cell inside $bank on its clock pin"
  }
  set pin_arrival [tcl::mathfunc::min {*}[lmap pin $inside { arrival $pin }]]
  set values [dict get $arrivals $bank]
  set insertion [expr {[mean $values] - $pin_arrival}]
  lappend insertions $insertion
  figure bank_copy [format "%s pin %.1f ps, mean %.1f ps, insertion %.1f ps, spread %.1f ps, %d registers" \
    $bank $pin_arrival [mean $values] $insertion \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
}
figure bank_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$insertions]]
figure bank_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$insertions]]

set passed [expr {$all_mean - $earliest <= $limit && $latest - $all_mean <= $limit}]
figure verdict [expr {$passed ? "PASS" : "FAIL"}]
close $figures
