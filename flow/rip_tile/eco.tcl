source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_dir [file dirname [file normalize [info script]]]
load_design base_6_final.odb base_6_eco.sdc
# the flow's own list: without it the hold repair of run tile-11 took 175 HB4xp67 delay cells,
# which the rest of the flow bars
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# routed timing
read_spef -corner slow $::env(RESULTS_DIR)/base_6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/base_6_final.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -to [get_ports {cnt_out[352]}] -fields {cap slew} -digits 1

# feedthroughs within 10 ps of their output budget at SS (run tile-8)
set count_bits {
  4 21 26 27 28 30 36 37 39 41 43 49 54 58 60 61 62 67 71 75 79 81 83 85 87 88
  89 91 93 95 97 98 102 104 105 106 110 111 112 113 116 117 118 119 121 123 125
  126 131 133 134 136 137 140 143 145 151 155 158 159 161 172 175 177 178 179 181
  183 193 200 204 208 211 231 233 235 241 247 258 259 270 275 276 278 286 287 290
  292 299 308 312 318 324 326 329 330 335 340 342 346 347 352 353 354 356 361 365
  366 367 377
}
set config_bits {7 22}
set event_bits {25 51}

set outputs {}
foreach bit $count_bits { lappend outputs cnt_out\[$bit\] }
foreach bit $config_bits { lappend outputs cfg_out\[$bit\] }
foreach bit $event_bits { lappend outputs ev_out\[$bit\] }

# feedthrough buffers to SLVT, which keeps their places and wires
# the swaps come before the incremental global route, whose listener would strip the wires of
# every net on a swapped cell (340 nets in run tile-9)
set resized {}
foreach output $outputs {
  set net [[$block findBTerm $output] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} $master]} {
      utl::error FLW 870 "$output passes [$inst getName] ($master), not a BUFx2"
    }
    # the flow's own repair may have taken one to SLVT already
    if {$master ne "BUFx2_ASAP7_75t_SL"} {
      replace_cell [$inst getName] BUFx2_ASAP7_75t_SL
      dict set resized [$inst getName] $master
    }
    set net [[$inst findITerm A] getNet]
  }
}

utl::info FLW 871 "[dict size $resized] cells resized"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -to [get_ports {cnt_out[352]}] -fields {cap slew} -digits 1

# netlist snapshot
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {} layout
    dict set state [$inst getName] [list $layout [$inst getLocation] $pins]
  }
  return $state
}
set before [snapshot]

remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# input margins for the top
# the crossbar ready inputs fell 5 to 22 ps short of setup at SS plus hold at FF in run top-14,
# so base_6_eco.sdc adds margin to the link, crossbar and count inputs
estimate_parasitics -global_routing
detailed_placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# no buffer removal: in the run of release 1.2 removing a placement buffer left guides that
# the incremental global route could not restore (GRT-0304), and it then stopped with GRT-0228
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
# flat timing reads hold inside the top 4 to 6 ps worse than the tile alone; with 6 ps here,
# sign-off read +0.6 ps at FF on the buffer's entry-to-entry hops (run tile-13), so the margin
# is 8 ps: this stage's estimate reads those hops at least 5.4 ps better than sign-off
repair_timing -hold -hold_margin 8 -skip_pin_swap
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# legalise changed cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {} layout
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $layout} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets to route again
set rewired {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {} layout
  if {[dict exists $before $name] && [dict get $before $name] eq [list $layout [$inst getLocation] $pins]} continue
  if {![dict exists $before $name]} { incr added }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rewired [$net getName] $net }
  }
}
utl::info FLW 873 "$added cells added"
utl::info FLW 872 "[dict size $rewired] nets with new, re-laid, moved or reconnected cells"

# only the changed nets are routed again; the rest keep their wires. The route runs in a session
# of its own (flow/rip_tile/eco_route.tcl). A pin that the router then finds without access
# point (DRT-1231 at an untouched SE pin in run tile-10) gets the wires of every net around its
# cell destroyed, and the route runs again, three rounds at most. If that does not serve, every
# signal net is routed again from scratch and the clock nets keep their wires, as in run tile-11
# (93 minutes on 14 threads)
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  return $inst
}
# the nets of every cell whose outline lies within 1 um of the cell
proc nets_around {inst} {
  set block [ord::get_db_block]
  set margin [$block micronsToDbu 1.0]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}
# one route session; returns "" when it wrote 6_1_fill.odb, or else the end of its log
proc route_session {round} {
  set log $::env(LOG_DIR)/6_eco_route_$round.log
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
  set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $::eco_dir/eco_route.tcl >& $log}]
  if {!$failed && [file exists $::env(RESULTS_DIR)/6_1_fill.odb]} { return "" }
  set file [open $log]
  set text [read $file]
  close $file
  return [expr {$text eq "" ? "no log" : [string range $text end-2000 end]}]
}

set destroyed [destroy_wires [dict values $rewired]]
utl::info FLW 875 "$destroyed signal nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/eco_placed.odb

set routed 0
for {set round 1} {$round <= 3} {incr round} {
  set tail [route_session $round]
  if {$tail eq ""} {
    set routed 1
    break
  }
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $tail -> name pin]} {
    utl::warn FLW 877 "the detailed route of round $round stopped: $tail"
    break
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 878 "the detailed route stopped on a pin of $name, which is not in the database"
    break
  }
  global_route -start_incremental -allow_congestion
  set count [destroy_wires [nets_around $inst]]
  global_route -end_incremental -allow_congestion
  utl::info FLW 876 "round $round: $name/$pin has no access point, $count nets around it to route again"
  write_db $::env(RESULTS_DIR)/eco_placed.odb
}
if {!$routed} {
  utl::info FLW 879 "every signal net is routed again from scratch"
  global_route -start_incremental -allow_congestion
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  utl::info FLW 875 "$count signal nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
  write_db $::env(RESULTS_DIR)/eco_placed.odb
  set tail [route_session all]
  if {$tail ne ""} {
    utl::error FLW 881 "the detailed route of every signal net stopped: $tail"
  }
}
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
