source scripts/layout.tcl

set percent [utilization_percent]
set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
check utilization [expr {$percent >= $low && $percent <= $high}] \
  [format "%.1f%% (target %.0f%%, held to %.0f to %.0f)" $percent $utilization_target $low $high]
finish
