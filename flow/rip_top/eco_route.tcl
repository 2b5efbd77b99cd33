# detailed route of the top's closure stage, in a session of its own, so that a route that stops
# leaves no router state behind for the next try: flow/rip_top/eco.tcl starts it on eco_placed.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb base_6_final.sdc
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 906 "eco_placed.odb has no global route"
}
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# nets named in the drc report are routed again, three times at most, because the router can end
# on a spacing violation against a tile obstruction (M2 beside u_tile0, run top-11). Each round
# also frees the signal nets with a pin within a window round each violation, 2 um in the first
# round and 2 um more in each next one, because rerouting only the named nets rebuilt the same
# M6 short between two exchange ports twice (xchg_delta_in[415] and [417], run top-20).
proc drc_violations {report} {
  set found {}
  set file [open $report]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {srcs:} $line]} {
      set names {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend names $name }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend found [list $names [list $x0 $y0 $x1 $y1]]
    }
  }
  close $file
  return $found
}
proc nets_near {box window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set lx [expr {round(($x0 - $window) * $dbu)}]
  set ly [expr {round(($y0 - $window) * $dbu)}]
  set ux [expr {round(($x1 + $window) * $dbu)}]
  set uy [expr {round(($y1 + $window) * $dbu)}]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape xMax] >= $lx && [$shape xMin] <= $ux && [$shape yMax] >= $ly && [$shape yMin] <= $uy} {
          dict set nets [[$bterm getNet] getName] 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $lx || [$bbox xMin] > $ux || [$bbox yMax] < $ly || [$bbox yMin] > $uy} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] 1 }
    }
  }
  return [dict keys $nets]
}
write_db $::env(RESULTS_DIR)/eco_routed.odb
for {set round 1} {$round <= 3} {incr round} {
  set violations [drc_violations $::env(REPORTS_DIR)/6_eco_drc.rpt]
  if {[llength $violations] == 0} break
  set names {}
  foreach violation $violations {
    lassign $violation named box
    foreach name [concat $named [nets_near $box [expr {2.0 * $round}]]] { dict set names $name 1 }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 890 "no net $name in the database" }
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend nets $net
  }
  utl::info FLW 889 "reroute round $round: [llength $violations] violations, [llength $nets] nets: [join [lmap net $nets {$net getName}] {, }]"
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
