# the late model is read for max and the early one for min, as the integration notes tell the chip to
read_liberty -max $::env(HANDOFF_LATE_MODEL)
read_liberty -min $::env(HANDOFF_EARLY_MODEL)
read_verilog $::env(HANDOFF_HARNESS)
link_design model_harness

# clocks and loads of the block's own figures
set file [open $::env(HANDOFF_PORT_TIMING)]
gets $file
set clocks [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] port kind clock - - - load
  if {$kind eq "clock_to_output"} {
    dict set clocks $clock 1
    set_load $load [get_ports $port]
  }
}
close $file
foreach clock [dict keys $clocks] {
  create_clock -name $clock -period 1000 -waveform {0 500} [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# arrivals at the harness outputs
# the inputs have no delay, so a path from an input is unclocked and arrives after the arc alone
set out [open $::env(HANDOFF_READBACK) w]
puts $out "port\tkind\tclock\tclock_edge\ttransition\tvalue_ps\tload_ff"
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set rows 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach side {max min} suffix {{} _early} {
    set worst [dict create]
    foreach data_edge {rise fall} {
      set paths [$vertex path_iterator $data_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {^\S+ \S+ [\^v](?:max|min) unclocked } $tag]} {
          set start [$path start_path]
          set key [list combinational [get_full_name [$start pin]] {} $data_edge]
          set value [expr {[$path arrival] - [$start arrival]}]
        } elseif {[regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } $tag -> clock_name mark]} {
          set clock [sta::find_clock $clock_name]
          set launch [expr {$mark eq "^" ? "rise" : "fall"}]
          set key [list clock_to_output $clock_name $launch $data_edge]
          set value [expr {[$path arrival] - [$clock time $launch]}]
        } else {
          error "unparsed path tag at $name: $tag"
        }
        if {![dict exists $worst $key]} {
          dict set worst $key $value
        } elseif {$side eq "max"} {
          dict set worst $key [expr {max($value, [dict get $worst $key])}]
        } else {
          dict set worst $key [expr {min($value, [dict get $worst $key])}]
        }
      }
      $paths finish
    }
    dict for {key value} $worst {
      lassign $key kind related edge data_edge
      puts $out "$name\t$kind$suffix\t$related\t$edge\t$data_edge\t[ps $value]\t$load"
      incr rows
    }
  }
}
close $out
puts "read back: $rows rows written to $::env(HANDOFF_READBACK)"
