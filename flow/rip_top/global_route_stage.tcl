utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# scan output repeaters every 50 um along the south band, because repair does not buffer the
# 300 um nets from the centre to their west-edge ports. test_shift_phase takes the same way:
# buffered by repair instead, its last buffer landed in the north band (run top-18)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_y 3.0
set step 50.0
source [file join [file dirname [info script]] detours.tcl]
foreach bterm [$block getBTerms] {
  if {![string match test_top_scan_out* [$bterm getName]] && [$bterm getName] ne "test_shift_phase"} {
    continue
  }
  set box [$bterm getBBox]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + 1.0}]
  set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set net [$bterm getNet]
  set driver_box [[[$net getFirstOutput] getInst] getBBox]
  set driver_x [expr {double([$driver_box xMin]) / $dbu}]
  set driver_y [expr {double([$driver_box yMin]) / $dbu}]
  # where a port buffer beside the port drives it, the long net is the one behind that buffer:
  # the chain of single-load buffers back from the port is searched for its longest net
  set length [expr {abs($driver_x - $port_x) + abs($driver_y - $port_y)}]
  set chain $net
  for {set hop 0} {$hop < 4} {incr hop} {
    set buffer [[$chain getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set chain [[$buffer findITerm A] getNet]
    if {$chain eq "NULL" || [llength [$chain getITerms]] != 2 || [llength [$chain getBTerms]] != 0} break
    set load_box [$buffer getBBox]
    set source_box [[[$chain getFirstOutput] getInst] getBBox]
    set load_x [expr {double([$load_box xMin]) / $dbu}]
    set load_y [expr {double([$load_box yMin]) / $dbu}]
    set source_x [expr {double([$source_box xMin]) / $dbu}]
    set source_y [expr {double([$source_box yMin]) / $dbu}]
    set chain_length [expr {abs($source_x - $load_x) + abs($source_y - $load_y)}]
    if {$chain_length > $length} {
      set net $chain
      set length $chain_length
      set port_x $load_x
      set port_y $load_y
      set driver_x $source_x
      set driver_y $source_y
    }
  }
  set legs [list [list $port_x $port_y $port_x $band_y] [list $port_x $band_y $driver_x $band_y] \
    [list $driver_x $band_y $driver_x $driver_y]]
  set total 0.0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set stem scan_repeater_[regsub -all {\W+} [$bterm getName] _]
  set added 0
  for {set distance 0.0} {$distance < $total - $step / 2} {set distance [expr {$distance + $step}]} {
    set left $distance
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $length} {
        set fraction [expr {$length > 0 ? $left / $length : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set left [expr {$left - $length}]
    }
    # the tool appends a number to each name, so the chain follows the instance it returns
    if {$added == 0} {
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_SL \
        -location [list $x $y] -buffer_name ${stem}_$added -net_name ${stem}_net_$added]
    } else {
      set buffer [insert_buffer -load_pins [get_pins [get_full_name $buffer]/A] -buffer_cell BUFx4_ASAP7_75t_SL \
        -location [list $x $y] -buffer_name ${stem}_$added -net_name ${stem}_net_$added]
    }
    incr added
  }
  utl::info FLW 861 "[$bterm getName]: $added repeaters over [format %.0f $total] um"
}
detailed_placement
check_placement -verbose

# global route
# overflow is left to the detailed router, because one M5 edge beside u_tile0 still overflowed
# after fifty rounds (run top-10)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# timing on the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TREE_SDC)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
set_dont_use $::env(DONT_USE_CELLS)

# repair on global route parasitics
# wires are capped at 150 um, because unbuffered 238 um nets on the south band reached 0.335 ns
# of slew at SS in sign-off (run top-14)
set arguments {-verbose -max_wire_length 150}
foreach {variable flag} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
  if {[env_var_exists_and_non_empty $variable]} { lappend arguments $flag $::env($variable) }
}
repair_design {*}$arguments
global_route -start_incremental -allow_congestion
detailed_placement
mend_detours 40 150
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental -allow_congestion
detailed_placement
mend_detours 40 150
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
