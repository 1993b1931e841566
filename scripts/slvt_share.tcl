source scripts/layout.tcl

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%d of %d cells are SLVT, %.1f%% (limit %.0f%%)" $slvt $cells $share $slvt_limit]
finish
