# CLOCK TREE ON THE GLOBAL ROUTES
# The tree is balanced on estimated wires. On the global routes the south band's branches came
# out up to 60 ps later than the north band's at FF, which cost hold at the SM inputs, so
# laypnr's repair_clock_tree evens the tree out before any repair.
repair_clock_tree -max_skew $clock_skew_limit
estimate_parasitics -global_routing
puts "global route, clock tree evened out:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
