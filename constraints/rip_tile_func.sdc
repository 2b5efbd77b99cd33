# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# held low at sign-off only, so that the flow's hold repair also sees the shift paths,
# and not in capture, where its fall into the first capture pulse is timed
if {[info exists ::env(SIGNOFF_MODE)] && ![info exists scan_enable_falls]} {
  set_case_analysis 0 [get_ports test_se]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# link
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core -max 350 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 350 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# crossbar
set xbar_inputs [get_ports -filter "direction == input" xbar_*]
set xbar_outputs [get_ports -filter "direction == output" xbar_*]
set_input_delay {*}$core -max 440 $xbar_inputs
set_input_delay {*}$core -min 0 $xbar_inputs
set_output_delay {*}$core -max 440 $xbar_outputs
set_output_delay {*}$core -min 0 $xbar_outputs

# counts and configuration, outwards
set outward_inputs [get_ports {cnt_in* cfg_in*}]
set outward_outputs [get_ports {cnt_out* cfg_out*}]
set_input_delay {*}$core -max 560 $outward_inputs
set_input_delay {*}$core -min 0 $outward_inputs
set_output_delay {*}$core -max 202 $outward_outputs
set_output_delay {*}$core -min 0 $outward_outputs

# events and read-back, inwards
set inward_inputs [get_ports {ev_in* rd_in*}]
set inward_outputs [get_ports {ev_out* rd_out*}]
set_input_delay {*}$core -max 252 $inward_inputs
set_input_delay {*}$core -min 0 $inward_inputs
set_output_delay {*}$core -max 510 $inward_outputs
set_output_delay {*}$core -min 0 $inward_outputs

# reset, scan enable and tile index
set control_inputs [get_ports {rst_n test_se tile_id*}]
set_input_delay {*}$core -max 300 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# scan chains
set_input_delay {*}$core -max 250 [get_ports test_scan_in*]
set_input_delay {*}$core -min 0 [get_ports test_scan_in*]
set_output_delay {*}$core -max 250 [get_ports test_scan_out*]
set_output_delay {*}$core -min 0 [get_ports test_scan_out*]
