read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)

# a trial global route of the placed design, kept apart from the flow's databases
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
