read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)

# trial global route
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
