source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

# constraints without set_driving_cell and port delays, which write_timing_model mishandles
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# the model writer characterises every input at one slew and its tables have no input slew axis.
# The clock pin keeps the top's clock slew (25 ps at SS, 13 ps at FF, run top-11).
set corner $::env(CORNERS)
set point [dict get {slow 25 typical 18 fast 13} $corner]
set_input_transition $point [all_inputs]
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}

# The top drives tile inputs at 10 to 250 ps of slew (run top-17), so a view made at one slew
# reads the gates behind a slow input early: the flat analysis of run top-17 read the count
# broadcast into u_tile6 15.4 ps worse than the views did, from 137 ps of slew at u_tile4's
# input. The writer therefore runs once for each slew below, with the clock pin unchanged, and
# each feed-through arc of the view becomes a table over input slew and output load, made of
# the writer's own tables; each setup and hold arc becomes a table over the input's slew.
set slews {6.25 12.5 25 50 100 200 400}
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set models {}
foreach slew $slews {
  set_input_transition $slew $inputs
  set model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_slew$slew.lib
  write_timing_model -scene $corner $model
  set file [open $model]
  lappend models [split [read $file] "\n"]
  close $file
  file delete $model
}
set count [llength [lindex $models 0]]
foreach model $models slew $slews {
  if {[llength $model] != $count} {
    error "the model written at $slew ps of input slew has [llength $model] lines, not $count"
  }
}

# setup and hold arcs are timed again with the derates, because the model writer leaves them out:
# the worst slack of the paths that start at each input, for each edge, at each slew
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk $inputs
set period [get_property [get_clocks clk] period]
foreach slew $slews {
  set_input_transition $slew $inputs
  report_worst_slack -max > /dev/null
  foreach port $inputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach kind {max min} check {setup hold} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${kind}_$edge]
        if {abs($slack) < 1e6} {
          lappend margin($name,$check,$edge) [expr {$kind eq "max" ? $period - $slack : -$slack}]
        }
      }
    }
  }
}

proc table_row {values} {
  return [join [lmap value $values {format %.5f $value}] ","]
}

# the model written at 25 ps is the frame; the tables that do not depend on the data inputs'
# slew, the clock-to-output arcs, must be the same in every model. OpenSTA keeps the worst slew
# at a gate where a feed-through meets a register output, so such an arc moves a little with
# the feed-through's slew (0.11 ps at TT on rd_out[12] to [14] in release 1.2); 0.2 ps is allowed.
set clock_arc_moved 0.0
set point_model [lindex $models [lsearch -real $slews 25]]
set pin ""
set check ""
set edge ""
set table ""
set derated {}
set written 0
for {set i 0} {$i < $count} {incr i} {
  set line [lindex $point_model $i]
  # every model must have the same arcs in the same order, and differ only in values
  foreach model $models slew $slews {
    set other [lindex $model $i]
    if {$other ne $line && !([regexp {^\s*values\(} $line] && [regexp {^\s*values\(} $other])} {
      error "line [expr {$i + 1}] of the model at $slew ps of input slew differs in more than its values: $other"
    }
  }
  if {$table eq "" && $check ni {setup hold combinational} && [regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
    foreach model $models slew $slews {
      regexp {^\s*values\("([^"]*)"\);} [lindex $model $i] -> others
      foreach value [split $values ","] other [split $others ","] {
        set moved [expr {abs($value - $other)}]
        if {$moved > 0.2} {
          error "$pin: a clock arc of the model at $slew ps of input slew differs from that at 25 ps by $moved ps"
        }
        set clock_arc_moved [expr {max($clock_arc_moved, $moved)}]
      }
    }
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
    set table ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type : combinational;} $line]} {
    set check combinational
  } elseif {[regexp {timing_type} $line]} {
    set check ""
  } elseif {$check in {setup hold} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    if {![info exists margin($pin,$check,$edge)] || [llength $margin($pin,$check,$edge)] != [llength $slews]} {
      error "$pin has a $check arc for a $edge edge that the derated timing does not find at every slew"
    }
    set line "${indent}${edge}_constraint(constraint_slew) \{"
    set table constraint
  } elseif {$table eq "constraint" && [regexp {^(\s*)values\("[-0-9.e]+"\);} $line -> indent]} {
    lappend derated "${indent}index_1(\"[table_row $slews]\");"
    set line "${indent}values(\"[table_row $margin($pin,$check,$edge)]\");"
    set table ""
    incr written
  } elseif {$check eq "combinational" && [regexp {^(\s*)((cell|rise|fall)_(rise|fall|transition))\(template_[0-9]+\) \{} $line -> indent name]} {
    set line "${indent}$name\(slew_load) \{"
    set table feedthrough
  } elseif {$table eq "feedthrough" && [regexp {^(\s*)index_1\("([^"]*)"\);} $line -> indent index]} {
    # the writer chooses the loads for each driver
    lappend derated "${indent}index_1(\"[table_row $slews]\");"
    set line "${indent}index_2(\"$index\");"
  } elseif {$table eq "feedthrough" && [regexp {^(\s*)values\(} $line -> indent]} {
    set rows {}
    foreach model $models {
      if {![regexp {^\s*values\(("[^"]*")\);} [lindex $model $i] -> row]} {
        error "$pin: a feed-through table row that cannot be read: [lindex $model $i]"
      }
      lappend rows $row
    }
    set line "${indent}values([join $rows ", "]);"
    set table ""
    incr written
  }
  lappend derated $line
  # the two templates follow the writer's own
  if {[regexp {^\s*nom_voltage} $line]} {
    if {![regexp {index_1\("([^"]*)"\)} [join $point_model "\n"] -> index]} {
      error "the model has no load index"
    }
    lappend derated ""
    lappend derated "  lu_table_template(constraint_slew) \{"
    lappend derated "    variable_1 : constrained_pin_transition;"
    lappend derated "    index_1(\"[table_row $slews]\");"
    lappend derated "  \}"
    lappend derated "  lu_table_template(slew_load) \{"
    lappend derated "    variable_1 : input_net_transition;"
    lappend derated "    variable_2 : total_output_net_capacitance;"
    lappend derated "    index_1(\"[table_row $slews]\");"
    lappend derated "    index_2(\"$index\");"
    lappend derated "  \}"
  }
}
puts "tile view $corner: $written tables written over input slew, clock arcs within [format %.3f $clock_arc_moved] ps over input slew"
set file [open $view w]
puts -nonewline $file [join $derated "\n"]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
