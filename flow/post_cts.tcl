# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TREE_SDC)
estimate_parasitics -placement

# tree figures
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_min_period

# clock gates belong to the designed tree, so timing repair must not clone or resize them
set_dont_touch [get_cells -quiet -filter "ref_name =~ ICGx*" *]

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
