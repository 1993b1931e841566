set level $::env(LEVEL)
set corner SS
source flow/settings/kit.tcl
source flow/settings/$level.tcl
source scripts/targets.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set failures 0
proc check {name passed detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  exit [expr {$failures > 0}]
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc physical_only {master} {
  expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]}
}

# Standard cells, taps and macros over the core area, in percent.
proc utilization_percent {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
