source [file join [file dirname [info script]] .. .. scripts handoff load_top.tcl]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# phase clocks are referred to clk as in the model
proc clock_port {clock} {
  if {[get_property $clock is_generated]} {
    return clk
  }
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc transition {tag} {
  if {![regexp {^\S+ \S+ ([\^v])(max|min) } $tag -> mark]} {
    error "unparsed path tag: $tag"
  }
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

set out [open $::env(HANDOFF_PORT_TIMING) w]
puts $out "port\tkind\tclock\tclock_edge\ttransition\tvalue_ps\tload_ff"
set rows 0

# output arcs
# a path launched at a register is a clock-to-output arc, one launched at an input a combinational arc
# whose delay counts from the input's arrival
set data_inputs [dict create]
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    dict set data_inputs [get_full_name $port] 1
  }
}

proc output_rows {out side kinds} {
  set rows 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set worst [dict create]
    foreach data_edge {rise fall} {
      set paths [$vertex path_iterator $data_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {^\S+ \S+ [\^v](?:max|min) unclocked } $tag]} {
          set common null
        } elseif {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) clk_src \S+ crpr_pin (\S+)} $tag -> clock_name mark common]} {
          error "unparsed path tag at $name: $tag"
        }
        if {$common ne "null"} {
          set clock [sta::find_clock $clock_name]
          set launch [expr {$mark eq "^" ? "rise" : "fall"}]
          set key [list clock_to_output [clock_port $clock] $launch $data_edge]
          set value [expr {[$path arrival] - [$clock time $launch]}]
        } else {
          set start [$path start_path]
          set input [get_full_name [$start pin]]
          if {![dict exists $::data_inputs $input]} {
            continue
          }
          set key [list combinational $input {} $data_edge]
          set value [expr {[$path arrival] - [$start arrival]}]
        }
        if {[lindex $key 0] ni $kinds} {
          continue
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
      if {$kind eq "combinational" && $side eq "max"} {
        dict set ::combinational_inputs $related 1
      }
      if {$side eq "min"} {
        append kind _early
      }
      puts $out "$name\t$kind\t$related\t$edge\t$data_edge\t[ps $value]\t$load"
      incr rows
    }
  }
  return $rows
}

set combinational_inputs [dict create]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
incr rows [output_rows $out max {clock_to_output combinational}]
incr rows [output_rows $out min clock_to_output]

# input setup and hold
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    continue
  }
  set name [get_full_name $port]
  foreach side {max min} kind {setup hold} {
    set worst [dict create]
    foreach from {-rise_from -fall_from} {
      foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_path_delay]} {
          continue
        }
        set path [$end path]
        set start [$path start_path]
        set data [expr {[$path arrival] - [$start arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        set edge [$end target_clk_edge]
        set edge_name [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        set key [list [clock_port [$edge clock]] $edge_name [transition [$start tag]]]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
    dict for {key value} $worst {
      lassign $key clock edge data_edge
      puts $out "$name\t$kind\t$clock\t$edge\t$data_edge\t[ps $value]\t"
      incr rows
    }
  }
}

# early combinational arcs
# the hold exceptions from their inputs are lifted, as in the model, because the constraints cut the
# early paths from the asynchronous reset pins
if {[dict size $combinational_inputs] > 0} {
  unset_path_exceptions -hold -from [get_ports [dict keys $combinational_inputs]]
  sta::worst_slack_cmd min
  incr rows [output_rows $out min combinational]
}
close $out
puts "port timing: $rows rows written to $::env(HANDOFF_PORT_TIMING)"
