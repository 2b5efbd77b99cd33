source $::env(SCRIPTS_DIR)/load.tcl
load_design change1_placed.odb base_6_final.sdc
if {![grt::have_routes]} {
  utl::error FLW 976 "change1_placed.odb has no global route"
}
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/6_change1_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_change1_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_change1_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
