source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# slack summary
proc slack_summary {delay corner} {
  set worst ""
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set total [expr {$total + $slack}]
    incr count
  }
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format "%s at %s: worst %.1f ps, total negative %.1f ps over %d endpoints" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst $total $count]
}

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report [slack_summary max slow]
puts $report [slack_summary min fast]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_paths_full.rpt

# worst paths
proc path_lines {title paths} {
  set lines [list $title [format "%8s %6s  %-55s %s" slack cells startpoint endpoint]]
  set sorted {}
  foreach path_end $paths {
    lappend sorted [list [sta::time_sta_ui [$path_end slack]] $path_end]
  }
  foreach item [lrange [lsort -real -index 0 $sorted] 0 9] {
    set path_end [lindex $item 1]
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
        lappend cells [get_full_name $inst]
      }
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    lappend lines [format "%8.1f %6d  %-55s %s" [sta::time_sta_ui [$path_end slack]] [llength $cells] $start $end]
  }
  return [join $lines "\n"]
}

set registers [all_registers -clock_pins]
set sections {}
lappend sections [path_lines "worst ten endpoints" \
  [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1]]
lappend sections [path_lines "register to register" \
  [find_timing_paths -path_delay max -corner slow -from $registers -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1]]
lappend sections [path_lines "input to register" \
  [find_timing_paths -path_delay max -corner slow -from [all_inputs] -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1]]
lappend sections [path_lines "register to output" \
  [find_timing_paths -path_delay max -corner slow -from $registers -to [all_outputs] -group_path_count 10 -endpoint_path_count 1]]
lappend sections [path_lines "input to output" \
  [find_timing_paths -path_delay max -corner slow -from [all_inputs] -to [all_outputs] -group_path_count 10 -endpoint_path_count 1]]

set file [open $::env(REPORTS_DIR)/3_place_paths.rpt w]
puts $file [join $sections "\n\n"]
close $file
puts [join $sections "\n\n"]
