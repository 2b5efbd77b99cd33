# worst setup and hold of the scan enable fall in capture, read in a sign-off run's own session
# usage: PROBE_RUN=build/signoff_tile PROBE_CORNER=SS openroad -no_splash -exit scan_enable_fall.tcl
set session [file join $::env(PROBE_RUN) timing capture $::env(PROBE_CORNER) sta.tcl]
set file [open $session]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(namespace eval ::so \{\}$|set ::so::)} $line]} {
    eval $line
  }
}
close $file

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
foreach {name value} $::so::vars { set ::env($name) $value }
source $::so::helper
set ::clock_tree_built 1
foreach sdc $::so::sdc { read_sdc $sdc }
set_propagated_clock [all_clocks]

# the tile's enable is its port, the top's the clock control's register
set start [get_ports -quiet test_se]
if {[llength $start] == 0} {
  set start [get_cells u_clkctl.scan_enable*]
}
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -from $start -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $check path from the scan enable"
  }
  set end [lindex $ends 0]
  puts [format "scan enable fall, %s at %s: %.1f ps at %s" $check $::env(PROBE_CORNER) \
    [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay $side -from $start -digits 1
}

# the second stages of the top's reset synchronizers, whose SE pins capture holds low, read
# here with that case analysis taken off
set held {}
foreach pattern {u_core_reset_sync.stage[1]* u_cnt_reset_sync.stage[1]* u_apb.u_apb_reset_sync.stage[1]*} {
  foreach cell [get_cells -quiet $pattern] {
    lappend held [get_pins [get_full_name $cell]/SE]
  }
}
if {[llength $held] > 0} {
  foreach pin $held { unset_case_analysis $pin }
  foreach side {max min} check {setup hold} {
    set end [lindex [find_timing_paths -path_delay $side -from $start -to $held -group_path_count 1] 0]
    if {$end eq ""} {
      error "no $check path from the scan enable to the synchronizers' second stages"
    }
    puts [format "scan enable fall, %s at %s, synchronizer second stages: %.1f ps at %s" $check \
      $::env(PROBE_CORNER) [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
