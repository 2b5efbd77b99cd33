# Slew at every input pin of every tile of the top, worst of rise and fall, with its driver,
# and a count of pins by slew. Loads the top as scripts/handoff/load_top.tcl does, so it takes
# the same environment (HANDOFF_MODE, HANDOFF_CORNER, HANDOFF_SDC, HANDOFF_LIB_DIR,
# HANDOFF_TILE_LIB, HANDOFF_TOP_ODB, HANDOFF_TOP_SPEF), and writes PROBE_OUT.
# Constant pins (tie cells) are counted apart, since no path is timed through them.
source [file join [file dirname [info script]] .. handoff load_top.tcl]
set out [open $::env(PROBE_OUT) w]
set bins {20 40 60 80 100 150 200 300}
array set count {}
set ties 0
foreach inst [get_cells u_tile*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set driver port
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver "[get_full_name $other] [get_property [get_cells -of_objects $other] ref_name]"
    }
    puts $out [format "%-32s %8.1f  %s" [get_full_name $pin] $slew $driver]
    if {[string match "*TIE*" $driver]} {
      incr ties
      continue
    }
    set bin "over [lindex $bins end]"
    foreach limit $bins {
      if {$slew <= $limit} {
        set bin "up to $limit"
        break
      }
    }
    incr count($bin)
  }
}
puts $out ""
foreach limit $bins {
  set bin "up to $limit"
  puts $out [format "%-12s ps: %5d pins" $bin [expr {[info exists count($bin)] ? $count($bin) : 0}]]
}
set bin "over [lindex $bins end]"
puts $out [format "%-12s ps: %5d pins" $bin [expr {[info exists count($bin)] ? $count($bin) : 0}]]
puts $out [format "tie cells   : %5d pins" $ties]
close $out
