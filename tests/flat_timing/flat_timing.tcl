source [file join [file dirname [info script]] load_flat.tcl]

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# only endpoints without a setup check count, because the timer also lists those with only
# their hold check excepted (first synchronizer stages) as unconstrained
check_setup -verbose -unconstrained_endpoints > $report.unconstrained
set unconstrained {}
set hold_only {}
set file [open $report.unconstrained]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength [find_timing_paths -path_delay max -to $pins]] > 0} {
    lappend hold_only $name
  } else {
    lappend unconstrained $name
  }
}
close $file

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set verdict PASS
if {[llength $unconstrained] > 0 || $setup_worst < 0 || $hold_worst < 0} {
  set verdict FAIL
}

# scan enable into capture
# the fall of the scan enable register must be timed to the scan flops and clock gates of the
# top and every tile, so a capture session without such paths fails
set enable_note ""
if {$mode eq "capture"} {
  set enable_register [get_cells -quiet u_clkctl.scan_enable*]
  set enable_text {}
  foreach side {max min} check {setup hold} {
    set ends [expr {[llength $enable_register] == 1
      ? [find_timing_paths -path_delay $side -from $enable_register -group_path_count 1] : {}}]
    if {[llength $ends] == 0} {
      set verdict FAIL
      lappend enable_text "$check untimed"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    lappend enable_text [format "%s %.1f ps at %s" $check $slack [get_full_name [get_property $end endpoint]]]
  }
  set enable_note "scan enable fall in $mode at $corner: [join $enable_text {, }]"
}

set summary [format "flat %-13s %-4s setup %8.1f ps (total %9.1f)  hold %8.1f ps (total %9.1f)  unconstrained %d  parasitics %s  %s" \
  $mode $corner $setup_worst $setup_total $hold_worst $hold_total [llength $unconstrained] $parasitics $verdict]

set file [open $report w]
puts $file $summary
if {$enable_note ne ""} {
  puts $file $enable_note
}
foreach name $unconstrained {
  puts $file "unconstrained endpoint: $name"
}
foreach name $hold_only {
  puts $file "setup checked, hold excepted: $name"
}
close $file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
puts $summary
if {$enable_note ne ""} {
  puts $enable_note
}
if {$verdict ne "PASS"} {
  exit 1
}
