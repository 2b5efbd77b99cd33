source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

# constraints without set_driving_cell and port delays, which write_timing_model mishandles
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# every input is characterised with the clock pin slew of the top (25 ps at SS, 13 ps at FF,
# run top-11), because the model arcs have no input slew axis
set corner $::env(CORNERS)
set_input_transition [dict get {slow 25 typical 18 fast 13} $corner] [all_inputs]

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# setup and hold arcs are timed again with the derates and written over the model values,
# because the model writer leaves the derates out
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk $inputs
set period [get_property [get_clocks clk] period]
foreach port $inputs {
  set name [get_full_name $port]
  foreach kind {max min} check {setup hold} {
    foreach edge {rise fall} {
      set path [find_timing_paths -path_delay $kind -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path] == 1} {
        set slack [get_property $path slack]
        set margin($name,$check,$edge) [expr {$kind eq "max" ? $period - $slack : -$slack}]
      }
    }
  }
}

set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set check ""
set edge ""
set derated {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")[-0-9.e]+("\);)} $line -> head tail]} {
    if {![info exists margin($pin,$check,$edge)]} {
      error "$pin has a $check arc for a $edge edge that the derated timing does not find"
    }
    set line [format "%s%.5f%s" $head $margin($pin,$check,$edge) $tail]
  }
  lappend derated $line
}
set file [open $view w]
puts -nonewline $file [join $derated "\n"]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
