suppress_message STA 1212
source [file join [file dirname [info script]] load_top.tcl]

# port arcs are timed again with the derates and a load sweep, because write_timing_model drops
# the derates and puts the load at the last driver, missing up to 10 ps of wire at SS
proc clock_source {clock} {
  if {[get_property $clock is_generated]} {
    return clk
  }
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

# input setup and hold
set file [open $::env(HANDOFF_INPUT_ARCS) w]
puts $file "port\tcheck\tclock\tclock_edge\ttransition\tvalue_ps"
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    continue
  }
  set name [get_full_name $port]
  foreach side {max min} check {setup hold} {
    set worst [dict create]
    foreach from {-rise_from -fall_from} data_edge {rise fall} {
      foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_path_delay]} {
          continue
        }
        set path [$end path]
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        if {$side eq "max"} {
          set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
        } else {
          set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
        }
        set edge [$end target_clk_edge]
        set key [list [clock_source [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}] $data_edge]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
    dict for {key value} $worst {
      puts $file [join [list $name $check {*}$key [format %.4f [expr {$value * 1e12}]]] "\t"]
    }
  }
}
close $file

# output arcs, late and early
# a path launched at an input is a combinational arc, whose delay counts from the input's own arrival
set inputs [dict create]
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    dict set inputs [get_full_name $port] 1
  }
}

proc output_delays {file load side kinds} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set worst [dict create]
    foreach data_edge {rise fall} {
      set paths [$vertex path_iterator $data_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        set start [$path start_path]
        set start_pin [get_full_name [$start pin]]
        if {[regexp {^\S+ \S+ [\^v](?:max|min) unclocked } $tag]} {
          set common null
        } elseif {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) clk_src \S+ crpr_pin (\S+)} $tag -> clock_name mark common]} {
          error "unparsed path tag at $name: $tag"
        }
        if {$common ne "null"} {
          set clock [sta::find_clock $clock_name]
          set launch [expr {$mark eq "^" ? "rise" : "fall"}]
          set key [list clocked [clock_source $clock] $launch $data_edge]
          set value [expr {[$path arrival] - [$clock time $launch]}]
        } elseif {[dict exists $::inputs $start_pin]} {
          set key [list combinational $start_pin {} $data_edge]
          set value [expr {[$path arrival] - [$start arrival]}]
          dict set ::combinational_inputs($side) $start_pin 1
        } else {
          continue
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
      puts $file [join [list $name $kind [dict get {max late min early} $side] $related $edge $data_edge $load \
                          [format %.4f [expr {$value * 1e12}]]] "\t"]
    }
  }
}

set combinational_inputs(max) [dict create]
set combinational_inputs(min) [dict create]
set file [open $::env(HANDOFF_LOAD_SWEEP) w]
puts $file "port\tkind\tside\trelated\tclock_edge\ttransition\tload_ff\tdelay_ps"
set loads {0 1 2 4 8 16 32 64}
foreach load $loads {
  # a load set after the parasitics is timed wrongly until they are read again
  set_load $load [all_outputs]
  read_spef $::env(HANDOFF_TOP_SPEF)
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  output_delays $file $load max {clocked combinational}
  output_delays $file $load min clocked
}

# early combinational arcs
# the constraints cut the early paths from the asynchronous reset pins, so the hold exceptions from the
# inputs of these arcs are lifted while they are timed, and those that cut a path are set again
set inputs_cut {}
foreach input [dict keys $combinational_inputs(max)] {
  if {![dict exists $combinational_inputs(min) $input]} {
    lappend inputs_cut $input
  }
}
if {[dict size $combinational_inputs(max)] > 0} {
  unset_path_exceptions -hold -from [get_ports [dict keys $combinational_inputs(max)]]
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $::env(HANDOFF_TOP_SPEF)
    sta::worst_slack_cmd min
    output_delays $file $load min combinational
  }
}
if {[llength $inputs_cut] > 0} {
  puts "early combinational arcs timed without the hold exceptions from $inputs_cut"
  set_false_path -hold -from [get_ports $inputs_cut]
}
close $file
set_load 0 [all_outputs]
read_spef $::env(HANDOFF_TOP_SPEF)

# the phase clocks are deleted so that their registers are timed from clk through the same gates,
# because a Liberty arc can refer only to a port and write_timing_model would drop their arcs
# the timer must not run again after this, because the port delays that referred to them are gone
set generated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated $clock
  }
}
if {[llength $generated] > 0} {
  puts "model refers [llength $generated] generated clocks to clk"
  delete_generated_clock $generated
}

# write_timing_model adds the source latency to every clocked arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rip_top_${mode}_$corner -cell_name rip_top $::env(HANDOFF_MODEL_RAW)
