source [file join [file dirname [info script]] .. flat_timing load_flat.tcl]

set skew_max 100.0
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

set_propagated_clock [all_clocks]
report_clock_latency -digits 1 > $report

# latency and skew over every register of a clock, both levels together, from the rising edge
set clock ""
set edge ""
set failures 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^rise -> rise} $line]} {
    set edge rise
  } elseif {[regexp {^fall} $line]} {
    set edge ""
  } elseif {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency} $line -> early late]} {
    set latency($clock) [list $early $late]
  } elseif {$edge eq "rise" && [regexp {^\s*([-\d.]+) skew} $line -> skew]} {
    set ok [expr {$parasitics eq "extracted" && $skew <= $skew_max}]
    if {!$ok} {
      incr failures
    }
    puts [format "skew %-13s %-4s %-11s insertion %7.1f to %7.1f ps  skew %7.1f ps  at most %.0f  %s" $mode $corner $clock \
      {*}$latency($clock) $skew $skew_max [expr {$ok ? "PASS" : "FAIL"}]]
  }
}
close $file
if {[array size latency] == 0} {
  puts "error: no clock latency reported"
  incr failures
}
if {$parasitics ne "extracted"} {
  puts "error: $mode $corner has no parasitics, so its clocks have no built tree to judge"
}
if {$failures > 0} {
  exit 1
}
