# budgets on the built tree
set ::clock_tree_built 1
source $::env(TREE_SDC)
estimate_parasitics -placement

# tree report
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_min_period

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
