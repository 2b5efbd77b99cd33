# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift clocks
# each phase is created on every gate that its enable drives, because the tree builder clones
# the pair gates beside the far tile and a clone left out would carry clk itself
source [file join [file dirname [info script]] clock_gates.tcl]

# phase 0 rises on the first of every four core edges and carries the top and tiles 0 and 7
create_generated_clock -name shift_clk0 -source [get_ports clk] -master_clock clk -edges {1 2 9} \
  [gate_clocks {u_clkctl.pair[0].u_gate.u_icg}]
# phase 1 rises one core period later and carries tiles 1 and 6
create_generated_clock -name shift_clk1 -source [get_ports clk] -master_clock clk -edges {3 4 11} \
  [gate_clocks {u_clkctl.pair[1].u_gate.u_icg}]
# phase 2 carries tiles 2 and 5
create_generated_clock -name shift_clk2 -source [get_ports clk] -master_clock clk -edges {5 6 13} \
  [gate_clocks {u_clkctl.pair[2].u_gate.u_icg}]
# phase 3 carries tiles 3 and 4
create_generated_clock -name shift_clk3 -source [get_ports clk] -master_clock clk -edges {7 8 15} \
  [gate_clocks {u_clkctl.pair[3].u_gate.u_icg}]
set_clock_uncertainty -setup 100 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk*]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 100 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# wrapper clock
create_clock -name test_wrck -period 10000 [get_ports test_wrck]
set_clock_uncertainty -setup 100 [get_clocks test_wrck]
set_clock_uncertainty -hold 8 [get_clocks test_wrck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock control registers
proc hold_register {pattern value} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "$pattern matches [llength $cells] registers"
  }
  set name [get_full_name $cells]
  set inverted [get_pins -quiet $name/QN]
  # a mapped flip-flop has Q or QN, and QN carries the inverse of the register's value
  if {[llength $inverted] > 0} {
    set_case_analysis [expr {1 - $value}] $inverted
  } else {
    set_case_analysis $value [get_pins $name/Q]
  }
}

# staggered shift
# the WIR holds SHIFT with STAGGER, the scan enable is high and the mux passes the top's gated clock
hold_register {u_clkctl.mode[0]*} 1
hold_register {u_clkctl.mode[1]*} 0
hold_register {u_clkctl.mode[2]*} 1
hold_register u_clkctl.test_clock_select* 1
hold_register u_clkctl.scan_enable* 1

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports xchg_delta_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set phase0 [at_mean_arrival shift_clk0]
set wrapper [at_mean_arrival test_wrck]

# link and crossbar
# the ports of tile i are timed on its phase, min(i, 7 - i)
# phases 1 to 3 reach only tile registers, so they count from the tile clock pin plus the mean
# clock arrival of the tile's registers at this corner, which is where the tile's own constraints
# count from, derated by 1.05 for input -max and output -min and by 0.95 for input -min and output -max
# before the tree is built every budget counts from the clock alone
set built [expr {[llength $phase0] > 2}]
if {$built} {
  if {[info exists ::env(TILE_VIEWS)]} {
    set views $::env(TILE_VIEWS)
  } else {
    set views [file join [file dirname [file dirname [file normalize [info script]]]] build flow results asap7 rip_tile final]
  }
  if {![info exists ::env(SIGNOFF_ROLE)]} {
    error "staggered shift is timed one corner a session: set SIGNOFF_ROLE to slow, typical or fast"
  }
  set file [open [file join $views rip_tile_$::env(SIGNOFF_ROLE).arrival]]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_clock_arrival ([0-9.]+)$} $text -> arrival]} {
    error "the tile arrival file at $views has no mean clock arrival"
  }

  # an arrival outside the view's clock tree paths comes from another tile database
  set file [open [file join $views rip_tile_$::env(SIGNOFF_ROLE).lib]]
  set text [read $file]
  close $file
  foreach kind {min max} {
    if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $kind] $text -> tree($kind)]} {
      error "the tile view at $views has no $kind clock tree path"
    }
  }
  if {$arrival < $tree(min) || $arrival > $tree(max)} {
    error "the tile's mean clock arrival of $arrival ps lies outside its view's clock tree paths ($tree(min) to $tree(max) ps)"
  }

  set insertion(min) [expr {0.95 * $arrival}]
  set insertion(max) [expr {1.05 * $arrival}]
}

foreach {group budget} {link 320 xbar 410} {
  for {set tile 0} {$tile < 8} {incr tile} {
    set phase [expr {min($tile, 7 - $tile)}]
    set inputs [get_ports -filter "direction == input" $group${tile}_*]
    set outputs [get_ports -filter "direction == output" $group${tile}_*]
    if {$phase == 0} {
      set_input_delay {*}$phase0 -max $budget $inputs
      set_input_delay {*}$phase0 -min 0 $inputs
      set_output_delay {*}$phase0 -max $budget $outputs
      set_output_delay {*}$phase0 -min 0 $outputs
    } elseif {!$built} {
      set_input_delay -clock shift_clk$phase -max $budget $inputs
      set_input_delay -clock shift_clk$phase -min 0 $inputs
      set_output_delay -clock shift_clk$phase -max $budget $outputs
      set_output_delay -clock shift_clk$phase -min 0 $outputs
    } else {
      set reference [list -clock shift_clk$phase -reference_pin [get_pins u_tile$tile/clk]]
      set_input_delay {*}$reference -max [expr {$budget + $insertion(max)}] $inputs
      set_input_delay {*}$reference -min $insertion(min) $inputs
      set_output_delay {*}$reference -max [expr {$budget - $insertion(min)}] $outputs
      set_output_delay {*}$reference -min [expr {-$insertion(max)}] $outputs
    }
  }
}

# counter exchange
set_input_delay {*}$phase0 -max 500 [get_ports xchg_delta_in*]
set_input_delay {*}$phase0 -min 0 [get_ports xchg_delta_in*]
set_output_delay {*}$phase0 -max 500 [get_ports xchg_delta_out*]
set_output_delay {*}$phase0 -min 0 [get_ports xchg_delta_out*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$phase0 -max 4000 $apb_inputs
set_input_delay {*}$phase0 -min 0 $apb_inputs
set_output_delay {*}$phase0 -max 4000 $apb_outputs
set_output_delay {*}$phase0 -min 0 $apb_outputs
# the APB registers run on the gated core clock here, and the tester holds the APB inputs steady
set_false_path -from $apb_inputs
# the tester does not strobe the APB outputs in the test modes
set_false_path -to $apb_outputs

# wrapper
set wrapper_inputs [get_ports {test_wsi test_selectwir test_shiftwr test_capturewr test_updatewr}]
set_input_delay {*}$wrapper -max 4000 $wrapper_inputs
set_input_delay {*}$wrapper -min 0 $wrapper_inputs
set_output_delay {*}$wrapper -max 4000 [get_ports test_wso]
set_output_delay {*}$wrapper -min 0 [get_ports test_wso]

# scan chains
# the tester changes scan data at the core edge that opens phase 0, which is the edge of shift_clk0
set scan_inputs [get_ports {test_scan_in* test_top_scan_in*}]
set scan_outputs [get_ports {test_scan_out* test_top_scan_out*}]
set_input_delay {*}$phase0 -max 1000 $scan_inputs
set_input_delay {*}$phase0 -min 0 $scan_inputs
set_output_delay {*}$phase0 -max 1000 $scan_outputs
set_output_delay {*}$phase0 -min 0 $scan_outputs

# scan run and phase marker
set_input_delay {*}$core -max 1000 [get_ports test_scan_run]
set_input_delay {*}$core -min 0 [get_ports test_scan_run]
set_output_delay {*}$core -max 500 [get_ports test_shift_phase]
set_output_delay {*}$core -min 0 [get_ports test_shift_phase]
# test_scan_run is sampled three core cycles after the phase-0 edge at which the tester changes it
set_multicycle_path 3 -setup -from [get_ports test_scan_run]
# the hold check returns to the edge at which it changes
set_multicycle_path 2 -hold -from [get_ports test_scan_run]

# asynchronous resets
# each reset pin passes a two-stage synchronizer in its own domain, so one core period bounds it
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cnt_rst_n test_wrstn}]
# apb_rst_n also forces apb_pready low, which the master ignores while it holds the reset
set_max_delay 909 -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers -data_pins]
# the first synchronizer stage needs no hold check against an asynchronous pin
set_false_path -hold -from [get_ports {rst_n cnt_rst_n apb_rst_n test_wrstn}]

# wrapper into core clock
# clk takes the instruction only after the update toggle has passed its synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_clocks test_wrck] -to [get_clocks clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks test_wrck] -to [get_clocks clk]
