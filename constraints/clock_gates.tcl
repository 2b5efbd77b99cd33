# gates sharing one enable
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc gate_clocks {gate} {
  set net [get_nets -of_objects [get_pins $gate/ENA]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      break
    }
    set net [get_nets -of_objects [cell_pin [get_cells -of_objects $driver] A]]
  }
  set outputs {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend nets [get_nets -of_objects [cell_pin $cell Y]]
      } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "ENA"} {
        lappend outputs [cell_pin $cell GCLK]
      }
    }
  }
  return $outputs
}
