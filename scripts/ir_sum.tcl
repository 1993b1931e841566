package require json
lassign $argv bank_run top_run limit rails
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# The top's report lists each bank instance once, at the node where it meets the top's grid.
set bank_instance {^\\?u_bank\\?\[[0-9]+\\?\]$}

proc ir_items {run} {
  set path $run/report.json
  if {![file isdirectory $run]} {
    fail "no sign-off run at $run"
  }
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report checks ir items]} {
    fail "$path has no ir results"
  }
  return [dict get $report checks ir items]
}

# The worst drop on one rail as the sign-off report states it, in percent of the supply.
proc worst_drop {run items rail} {
  foreach item $items {
    if {[dict get $item name] eq "drop/$rail" && [regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
      return $percent
    }
  }
  fail "$run/report.json gives no drop for $rail"
}

proc supply_volts {run rail} {
  set path $run/ir/$rail.log
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^Supply voltage\s*:\s*(\S+) V} $text -> volts]} {
    fail "$path gives no supply voltage"
  }
  return $volts
}

# BANK
set bank_items [ir_items $bank_run]
foreach rail $rails {
  set bank_drop($rail) [worst_drop $bank_run $bank_items $rail]
  puts [format "bank %-4s %.3f %% (%s)" $rail $bank_drop($rail) $bank_run]
}

# TOP
# The drop at the bank's pins where the top's report has the voltage of each bank instance,
# else the top's worst drop anywhere.
set top_items [ir_items $top_run]
set core_volts [supply_volts $top_run [lindex $rails 0]]
foreach rail $rails {
  set where($rail) "at the bank pins"
  set top_drop($rail) ""
  set nominal [supply_volts $top_run $rail]
  set path $top_run/ir/$rail.voltage.csv
  if {[file exists $path]} {
    set file [open $path]
    gets $file
    set worst ""
    while {[gets $file line] >= 0} {
      lassign [split $line ,] instance terminal layer x y volts
      if {[regexp $bank_instance $instance]} {
        set drop [expr {abs($volts - $nominal)}]
        if {$worst eq "" || $drop > $worst} {
          set worst $drop
          set place "$instance ($x, $y)"
        }
      }
    }
    close $file
    if {$worst ne ""} {
      set top_drop($rail) [expr {100.0 * $worst / $core_volts}]
      set where($rail) "at $place"
    }
  }
  if {$top_drop($rail) eq ""} {
    set top_drop($rail) [worst_drop $top_run $top_items $rail]
    set where($rail) "worst anywhere, since the report gives no voltage at the bank pins"
  }
  puts [format "top  %-4s %.3f %% %s (%s)" $rail $top_drop($rail) $where($rail) $top_run]
}

# SUM PER RAIL
set failed 0
foreach rail $rails {
  set total [expr {$bank_drop($rail) + $top_drop($rail)}]
  set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %-4s %.3f %% + %.3f %% = %.3f %% (at most %s)" $verdict $rail $bank_drop($rail) $top_drop($rail) $total $limit]
}
exit $failed
