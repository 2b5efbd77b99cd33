# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# capture
# the WIR holds CAPTURE and the mux gives the APB registers the gated core clock
# scan enable is left free: it falls at the edge that opens the clock gates, so its fall
# must reach every scan flop and clock gate within one core period, before the first
# capture pulse
hold_register {u_clkctl.mode[0]*} 0
hold_register {u_clkctl.mode[1]*} 1
hold_register u_clkctl.test_clock_select* 1

# The second stages of the three reset synchronizers lie on chains, and with scan enable free
# their scan input would stand between the two stages. Their own SE pins stay low, so those
# three flops are the only ones whose scan enable fall is not timed here.
foreach pattern {u_core_reset_sync.stage[1]* u_cnt_reset_sync.stage[1]* u_apb.u_apb_reset_sync.stage[1]*} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "$pattern matches [llength $cells] registers"
  }
  # a netlist before scan insertion has no scan enable there
  set enable [get_pins -quiet [get_full_name $cells]/SE]
  if {[llength $enable] == 1} {
    # held low at this synchronizer stage only
    set_case_analysis 0 $enable
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports xchg_delta_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set wrapper [at_mean_arrival test_wrck]

# link
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_input_delay {*}$core -max 320 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 320 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# crossbar
set xbar_inputs [get_ports -filter "direction == input" xbar*]
set xbar_outputs [get_ports -filter "direction == output" xbar*]
set_input_delay {*}$core -max 410 $xbar_inputs
set_input_delay {*}$core -min 0 $xbar_inputs
set_output_delay {*}$core -max 410 $xbar_outputs
set_output_delay {*}$core -min 0 $xbar_outputs

# counter exchange
set_input_delay {*}$core -max 500 [get_ports xchg_delta_in*]
set_input_delay {*}$core -min 0 [get_ports xchg_delta_in*]
set_output_delay {*}$core -max 500 [get_ports xchg_delta_out*]
set_output_delay {*}$core -min 0 [get_ports xchg_delta_out*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$core -max 4000 $apb_inputs
set_input_delay {*}$core -min 0 $apb_inputs
set_output_delay {*}$core -max 4000 $apb_outputs
set_output_delay {*}$core -min 0 $apb_outputs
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

# scan and phase marker
# outside shift the scan ports carry no data and keep the tile budget of 250 ps, although
# the top chains end in the centre, 300 um from their ports on the west edge
set scan_inputs [get_ports {test_scan_in* test_top_scan_in* test_scan_run}]
set scan_outputs [get_ports {test_scan_out* test_top_scan_out*}]
set_input_delay {*}$core -max 250 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 250 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_output_delay {*}$core -max 500 [get_ports test_shift_phase]
set_output_delay {*}$core -min 0 [get_ports test_shift_phase]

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
