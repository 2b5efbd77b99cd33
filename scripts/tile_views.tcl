source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

# the copy of the final constraints without set_driving_cell, which write_timing_model would add to every arc
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
