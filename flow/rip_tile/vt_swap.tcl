source $::env(SCRIPTS_DIR)/load.tcl
load_design base_6_final.odb base_6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# routed timing
read_spef -corner slow $::env(RESULTS_DIR)/base_6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/base_6_final.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The closure stage repairs against the global route's estimate, and its register-to-register
# paths come out up to 9 ps short once routed (release 1.2). Every gate and buffer on a path
# within the margin takes its SLVT twin, which has the same outline and pins, so no cell moves
# and no wire changes. Port paths keep the closure stage's margins and are left alone.
set setup_margin 5.0
set hold_margin 3.0
set swapped {}

proc on_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

for {set round 1} {$round <= 6} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    if {[on_port [get_property $end startpoint]] || [on_port [get_property $end endpoint]]} continue
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[on_port $pin] || [sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^((?!DFF|SDF|ICG).*)_ASAP7_75t_(R|L)$} $master -> base]} continue
      set twin ${base}_ASAP7_75t_SL
      if {[$db findMaster $twin] eq "NULL"} continue
      replace_cell [$inst getName] $twin
      dict set swapped [$inst getName] $master
      incr count
    }
  }
  utl::info FLW 890 "round $round: $count cells to SLVT"
  if {$count == 0} break
}

# a swap that leaves a hold path within its margin at FF goes back
set restored 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[on_port $pin]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr restored
    }
  }
}
utl::info FLW 891 "[dict size $swapped] cells to SLVT, $restored taken back for hold"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
