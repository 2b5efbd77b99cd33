proc need_file {path} {
  if {![file isfile $path]} {
    puts "error: $path is missing"
    puts "FLAT FAIL"
    exit 1
  }
}

# libraries
set corner $::env(FLAT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(ASAP7_LIB_DIR)
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz SEQ_${vt}VT_${corner_tag}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz] {
    need_file $lib_dir/asap7sc7p5t_$name
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}

# flat netlist
need_file $::env(FLAT_TILE_NETLIST)
need_file $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rip_top
set tiles [get_cells -filter "ref_name == rip_tile" *]
if {[llength $tiles] != 8} {
  puts "error: the top holds [llength $tiles] rip_tile instances, not 8"
  puts "FLAT FAIL"
  exit 1
}

# parasitics
set parasitics none
if {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_TILE_SPEF) ne ""} {
  need_file $::env(FLAT_TOP_SPEF)
  need_file $::env(FLAT_TILE_SPEF)
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  set parasitics extracted
}

set sdc $::env(FLAT_SDC)
need_file $sdc
set ::env(SIGNOFF_MODE) 1
set ::env(SIGNOFF_ROLE) $corner
# the flag makes port budgets count from the mean arrival of the built tree, not an ideal clock
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
}

# tile clock pins are cut while the constraints are read, so that the mean arrival leaves the
# tile registers out as it does in the sign-off of the top
set tile_clock_pins [get_pins -quiet -of_objects [get_nets -quiet u_tile*/clk] -filter "direction == input"]
if {[llength $tile_clock_pins] < 8} {
  puts "error: [llength $tile_clock_pins] clock inputs found behind the tiles' clock pins"
  puts "FLAT FAIL"
  exit 1
}
set_disable_timing $tile_clock_pins

# a port delay referred to a tile clock pin is moved to the output that drives it, because
# OpenSTA crashes on a hierarchical reference pin (the edge is 1 to 4 ps early against sign-off)
proc tile_reference {command args} {
  set index [lsearch -exact $args -reference_pin]
  if {$index >= 0} {
    set pin [lindex $args [expr {$index + 1}]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rip_tile"} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "[get_full_name $pin] has [llength $driver] drivers"
      }
      lset args [expr {$index + 1}] $driver
    }
  }
  uplevel 1 [list $command {*}$args]
}
rename set_input_delay flat_set_input_delay
rename set_output_delay flat_set_output_delay
proc set_input_delay {args} {
  uplevel 1 [list tile_reference flat_set_input_delay {*}$args]
}
proc set_output_delay {args} {
  uplevel 1 [list tile_reference flat_set_output_delay {*}$args]
}
read_sdc $sdc
rename set_input_delay {}
rename set_output_delay {}
rename flat_set_input_delay set_input_delay
rename flat_set_output_delay set_output_delay
unset_disable_timing $tile_clock_pins

# in shift the tile clock gates are timed with SE low, because OpenSTA passes no clock edge
# through an ICG whose SE is held at 1
set shift_mode [string match *shift* [file tail $sdc]]
if {$shift_mode} {
  set gate_test_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  set_case_analysis 0 $gate_test_pins
}

# clocks
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
}
