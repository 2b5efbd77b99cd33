source $::env(SCRIPTS_DIR)/load.tcl
load_design change1_placed.odb base_6_final.sdc
if {![grt::have_routes]} {
  utl::error FLW 956 "change1_placed.odb has no global route"
}
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/6_change1_drc.rpt
detailed_route -output_drc $report -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $report -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_change1_antennas.log

set file [open $report]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations > 0} {
  utl::error FLW 957 "$violations routing violations left, see $report"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
