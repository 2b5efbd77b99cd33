source $::env(SCRIPTS_DIR)/load.tcl

# func, with its sign-off constraints
set mode func
set input base_6_final.odb
set output 6_1_fill.odb
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# routed timing; the port budgets follow the built tree, so the constraints come after the
# parasitics and with the tree marked as built
read_spef -corner slow $::env(RESULTS_DIR)/base_6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/base_6_final.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] rip_top_$mode.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Every gate and buffer of the top on a path within the margin takes its SLVT twin, which has
# the same outline and pins, so no cell moves and no wire changes. So does the driver of a pin
# over the slew limit. A swap that leaves hold within its margin goes back.
set setup_margin 4.0
set hold_margin 3.0
set swapped {}

proc swap_to_slvt {inst {registers 0}} {
  upvar swapped swapped
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return 0 }
  set keep [expr {$registers ? "ICG|TAP|FILL|DECAP" : "SDF|ICG|TAP|FILL|DECAP"}]
  if {![regexp "^((?!$keep).*)_ASAP7_75t_(R|L)\$" $master -> base]} { return 0 }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return 0 }
  replace_cell [$inst getName] $twin
  dict set swapped [$inst getName] $master
  return 1
}

for {set round 1} {$round <= 6} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [sta::pin_direction $pin] ne "output"} continue
      incr count [swap_to_slvt [sta::sta_to_db_inst [$pin instance]]]
    }
  }
  utl::info FLW 915 "$mode, round $round: $count cells to SLVT for setup"
  if {$count == 0} break
}

# The paths to the tiles' rst_n and to test_shift_phase are read short in staggered shift, where
# the tiles ride later phases; a session here cannot time that mode as sign-off does, so their
# worst paths take SLVT whatever their func slack, their launching register included (the core
# reset register reached u_tile6 11.9 ps late in staggered shift with every gate after it SLVT).
set count 0
foreach endpoint [concat [get_ports test_shift_phase] [get_pins u_tile*/rst_n]] {
  foreach end [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [sta::pin_direction $pin] ne "output"} continue
      incr count [swap_to_slvt [sta::sta_to_db_inst [$pin instance]] 1]
    }
  }
}
utl::info FLW 918 "$count cells to SLVT on the paths to the tiles' rst_n and test_shift_phase"

report_check_types -max_slew -violators > $::env(REPORTS_DIR)/vt_swap_$mode.slew
set file [open $::env(REPORTS_DIR)/vt_swap_$mode.slew]
set count 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr count [swap_to_slvt [sta::sta_to_db_inst [$driver instance]]]
  }
}
close $file
utl::info FLW 916 "$mode: $count drivers of pins over the slew limit to SLVT"

set restored 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr restored
    }
  }
}
utl::info FLW 917 "$mode: [dict size $swapped] cells to SLVT, $restored taken back for hold"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance
write_db $::env(RESULTS_DIR)/$output
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
