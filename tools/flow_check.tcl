# Holds one level's final stage to what CI requires, from the figures that flow/final.tcl
# wrote and the router's tool's own log. Usage: tclsh tools/flow_check.tcl LEVEL FLOW_DIR PENDING
lassign $argv level flow_dir pending_file
set failures 0
proc check {name passed detail} {
  global failures
  puts [format "%-4s %-10s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $::level $name $detail]
  if {!$passed} {
    incr failures
  }
}

# PENDING ROWS
# A miss may stand only where signoff/pending lists it under the sign-off check that judges it.
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
proc listed {patterns} {
  foreach key $::pending {
    foreach pattern $patterns {
      if {[string match $pattern $key]} {
        return 1
      }
    }
  }
  return 0
}

# FIGURES
set summary $flow_dir/reports/9_final_summary.rpt
if {![file exists $summary]} {
  set reached [expr {[file exists $flow_dir/logs/times.txt] ? [lindex [split [string trim [exec tail -1 $flow_dir/logs/times.txt]]] 0] : "none"}]
  check final_stage 0 "no final figures; the last stage that finished is $reached"
  exit 1
}
set file [open $summary]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $file
proc figure {name} {
  if {![dict exists $::figures $name]} {
    check $name 0 "figure missing from the final report"
    return ""
  }
  dict get $::figures $name
}

# STRUCTURE
foreach {name what} {
  unconstrained_endpoints "unconstrained endpoints"
  illegal_macros "macros outside the core, overlapping or not fixed"
  open_supply_pins "supply pins on no net"
  unrouted_nets "signal nets without wire"
} {
  set value [figure $name]
  if {$value ne ""} {
    check $name [expr {$value == 0}] "$value $what"
  }
}

# Constraints that match nothing, as laypnr reports them while it reads both modes' SDC files
# in the final stage: STA-0349 (instance), 0363 (pin), 0366 (port), 0361 (net), 0351 (clock),
# 0471 to 0473 (an exception with an empty list) and 3486 (a filter that keeps nothing).
set unmatched {}
set file [open $flow_dir/logs/final.log]
foreach line [split [read $file] \n] {
  if {[regexp {STA-(0349|0351|0361|0363|0366|047[0-9]|3486)\]} $line]} {
    lappend unmatched [string trim $line]
  }
}
close $file
check constraints [expr {![llength $unmatched]}] "[llength $unmatched] constraints match nothing [lrange $unmatched 0 2]"

# ROUTER AND SLACK
set markers [figure router_drc]
if {$markers ne ""} {
  set allowed [listed [list $level:routing $level:routing:*]]
  check router_drc [expr {$markers == 0 || $allowed}] "$markers markers[expr {$markers && $allowed ? ", listed in pending" : ""}]"
}
# A slack figure is the worst over the corners of one kind and mode, so only a row that names
# that kind and mode lists it. The whole slack check or a kind in every mode does not.
foreach {name kind mode} {setup_wns_ps setup func shift_setup_wns_ps setup shift hold_wns_ps hold func
    shift_hold_wns_ps hold shift} {
  set value [figure $name]
  if {$value eq ""} {
    continue
  }
  set allowed [listed [list $level:slack:$kind/$mode/* $level:slack:output_$kind/$mode/*]]
  check $name [expr {$value >= 0 || $allowed}] "$value ps[expr {$value < 0 && $allowed ? ", listed in pending" : ""}]"
}
exit [expr {$failures > 0}]
