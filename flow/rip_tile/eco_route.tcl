# detailed route of the tile's closure stage, in a session of its own, so that a route that stops
# leaves no router state behind for the next try: flow/rip_tile/eco.tcl starts it on eco_placed.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb base_6_eco.sdc
if {![grt::have_routes]} {
  utl::error FLW 880 "eco_placed.odb has no global route"
}
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
