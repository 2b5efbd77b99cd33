source $::env(SCRIPTS_DIR)/load.tcl
set ::change_dir [file dirname [file normalize [info script]]]
load_design base_6_final.odb base_6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# release 1.0 timing
read_spef -corner slow $::env(RESULTS_DIR)/base_6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/base_6_final.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 961 "register $name is not in the database"
  }
  return [dict get $::registers $name]
}
# every scan flop has only QN
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

set start_insts {}
foreach inst [$block getInsts] { dict set start_insts [$inst getName] 1 }
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
# cells take a suffix, since a cell and a net of one name cannot both stand in a Verilog netlist
proc add_cell {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the edits come after the start of the incremental global route, which then knows every net
# that they touch
remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# inputs of the change
set request_n [inverted u_config.request]
set write_n [inverted {u_config.command[0]}]
set broadcast_n [inverted {u_config.command[1]}]
for {set bit 0} {$bit < 3} {incr bit} {
  set target_n($bit) [inverted "u_config.command\[[expr {2 + $bit}]\]"]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set offset_n($bit) [inverted "u_config.command\[[expr {5 + $bit}]\]"]
}
set data_n [inverted {u_config.command[15]}]
# clear is the last stage of the tile's reset age register
set clear_n [inverted {u_control.reset_age[21]}]
# tile_id after its input buffer
for {set bit 0} {$bit < 3} {incr bit} {
  set net [[$block findBTerm "tile_id\[$bit\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  set tile_id($bit) $net
}

# offset 0x006
set offset_high [new_net change1_offset_high]
set offset_low [new_net change1_offset_low]
set offset_pair [new_net change1_offset_pair]
set offset6_n [new_net change1_offset6_n]
set offset6 [new_net change1_offset6]
add_cell change1_offset_high_gate AND4x1_ASAP7_75t_R [list A $offset_n(9) B $offset_n(8) C $offset_n(7) D $offset_n(6) Y $offset_high]
add_cell change1_offset_low_gate AND4x1_ASAP7_75t_R [list A $offset_n(5) B $offset_n(4) C $offset_n(3) D $offset_n(0) Y $offset_low]
add_cell change1_offset_pair_gate NOR2xp33_ASAP7_75t_R [list A $offset_n(2) B $offset_n(1) Y $offset_pair]
add_cell change1_offset6_n_gate NAND3xp33_ASAP7_75t_R [list A $offset_high B $offset_low C $offset_pair Y $offset6_n]
add_cell change1_offset6_gate INVx1_ASAP7_75t_R [list A $offset6_n Y $offset6]

# target == tile_id, and a write that is addressed to this tile or broadcast
for {set bit 0} {$bit < 3} {incr bit} {
  set target_match($bit) [new_net change1_target_match$bit]
  add_cell change1_target_match${bit}_gate XOR2xp5_ASAP7_75t_R [list A $target_n($bit) B $tile_id($bit) Y $target_match($bit)]
}
set target_n_hit [new_net change1_target_miss]
add_cell change1_target_miss_gate NAND3xp33_ASAP7_75t_R [list A $target_match(0) B $target_match(1) C $target_match(2) Y $target_n_hit]
set addressed [new_net change1_addressed]
add_cell change1_addressed_gate NAND2xp33_ASAP7_75t_R [list A $broadcast_n B $target_n_hit Y $addressed]

# control register write
set request_write [new_net change1_request_write]
add_cell change1_request_write_gate NOR2xp33_ASAP7_75t_R [list A $request_n B $write_n Y $request_write]
set write6_n [new_net change1_write6_n]
set write6 [new_net change1_write6]
add_cell change1_write6_n_gate NAND3xp33_ASAP7_75t_R [list A $request_write B $offset6 C $addressed Y $write6_n]
add_cell change1_write6_gate INVx1_ASAP7_75t_R [list A $write6_n Y $write6]

# control register
set control_n [new_net change1_minimal_only_n]
set control_next [new_net change1_control_next]
set control_d [new_net change1_control_d]
add_cell change1_control_next_gate AOI22xp5_ASAP7_75t_R [list A1 $write6 A2 $data_n B1 $write6_n B2 $control_n Y $control_next]
add_cell change1_control_d_gate AND2x2_ASAP7_75t_R [list A $control_next B $clear_n Y $control_d]
set control [add_cell {u_config.minimal_only$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R [list D $control_d QN $control_n]]

# adaptive copy held low while minimal_only is set
set adaptive_d [[[register u_config.adaptive] findITerm D] getNet]
set adaptive_gated [new_net change1_adaptive_d]
reconnect [[register u_config.adaptive] findITerm D] $adaptive_gated
add_cell change1_adaptive_gate AND2x2_ASAP7_75t_R [list A $adaptive_d B $control_n Y $adaptive_gated]

# read-back: data bit 0 is answer[2], the read error is answer[1]
set control_q [new_net change1_minimal_only]
add_cell change1_minimal_only_gate INVx1_ASAP7_75t_R [list A $control_n Y $control_q]
set request_target [new_net change1_request_target]
add_cell change1_request_target_gate NOR2xp33_ASAP7_75t_R [list A $request_n B $target_n_hit Y $request_target]
set read6 [new_net change1_read6]
add_cell change1_read6_gate AND5x1_ASAP7_75t_R [list A $request_target B $write_n C $offset6 D $control_q E $clear_n Y $read6]
set answer_data [[[register {u_config.answer[2]}] findITerm D] getNet]
set answer_data_new [new_net change1_answer_data]
reconnect [[register {u_config.answer[2]}] findITerm D] $answer_data_new
add_cell change1_answer_data_gate OR2x2_ASAP7_75t_R [list A $answer_data B $read6 Y $answer_data_new]
set answer_error [[[register {u_config.answer[1]}] findITerm D] getNet]
set answer_error_new [new_net change1_answer_error]
reconnect [[register {u_config.answer[1]}] findITerm D] $answer_error_new
add_cell change1_answer_error_gate AND2x2_ASAP7_75t_R [list A $answer_error B $offset6_n Y $answer_error_new]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} { lappend added $inst }
}

# places beside the loads
# each new cell goes to the mean of the pins that it connects, placed cells first and new ones
# once they have a place; the flop then takes its scan hop and clock from its neighbours
proc pin_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      set box [$cell getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed $start_insts
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [pin_centre $inst $placed]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
set control_box [$control getBBox]
set control_x [expr {([$control_box xMin] + [$control_box xMax]) / 2}]
set control_y [expr {([$control_box yMin] + [$control_box yMax]) / 2}]
utl::info FLW 962 [format "control register placed near (%.2f, %.2f) um" \
  [$block dbuToMicrons $control_x] [$block dbuToMicrons $control_y]]

# clock and scan enable of the nearest flop on the configuration registers' clock
# the route table's flops lie behind clock gates, so a leaf is taken only from the tree of
# u_config.request
regsub {leaf_[0-9]+_} [[[[register u_config.request] findITerm CLK] getNet] getName] {} clock_tree
set nearest ""
set best 0
foreach inst [dict values $registers] {
  if {[$inst findITerm SE] eq "NULL"} continue
  regsub {leaf_[0-9]+_} [[[$inst findITerm CLK] getNet] getName] {} tree
  if {$tree ne $clock_tree} continue
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $control_x) + abs(([$box yMin] + [$box yMax]) / 2 - $control_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
set clock_net [[$nearest findITerm CLK] getNet]
[$control findITerm CLK] connect $clock_net
[$control findITerm SE] connect [[$nearest findITerm SE] getNet]
utl::info FLW 963 "control register clocked by [$clock_net getName], beside [$nearest getName]"

# scan chains as stitched
# a chain runs from test_scan_in through SI and QN, across hold buffers, to test_scan_out
proc next_scan_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend pins $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[next_scan_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
    }
  }
  return 0
}
set chains {}
for {set chain 0} {[$block findBTerm "test_scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
  set flops {}
  set hops {}
  while {1} {
    set pins [next_scan_pins $net]
    if {[llength $pins] != 1} break
    set sink [lindex $pins 0]
    lappend hops $sink
    lappend flops [$sink getInst]
    set net [[[$sink getInst] findITerm QN] getNet]
  }
  if {![reaches_port $net "test_scan_out\[$chain\]"]} {
    utl::error FLW 964 "chain $chain does not end on test_scan_out\[$chain\] after [llength $flops] flops"
  }
  dict set chains $chain [list $flops $hops]
}
set lengths {}
dict for {chain entry} $chains { lappend lengths [llength [lindex $entry 0]] }
utl::info FLW 965 "[dict size $chains] chains of [join $lengths {, }] flops"

# the flop joins a shortest chain at its nearest hop
set shortest [tcl::mathfunc::min {*}$lengths]
set best_cost ""
foreach {chain entry} $chains {
  lassign $entry flops hops
  if {[llength $flops] != $shortest} continue
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set from [[lindex $flops [expr {$k - 1}]] getBBox]
    set to [[lindex $flops $k] getBBox]
    set cost [expr {abs([$from xMin] - $control_x) + abs([$from yMin] - $control_y) \
      + abs([$to xMin] - $control_x) + abs([$to yMin] - $control_y) \
      - abs([$from xMin] - [$to xMin]) - abs([$from yMin] - [$to yMin])}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_chain $chain
      set best_hop $k
    }
  }
}
lassign [dict get $chains $best_chain] flops hops
set sink [lindex $hops $best_hop]
set scan_net [$sink getNet]
reconnect $sink $control_n
[$control findITerm SI] connect $scan_net
utl::info FLW 966 [format "control register stitched into chain %d after %s, before %s (%.1f um detour)" \
  $best_chain [[lindex $flops [expr {$best_hop - 1}]] getName] [[lindex $flops $best_hop] getName] \
  [$block dbuToMicrons $best_cost]]

# chain report in the stitch step's form
set flops [linsert $flops $best_hop $control]
dict set chains $best_chain [list $flops {}]
set report {}
dict for {chain entry} $chains {
  set flops [lindex $entry 0]
  lappend report [format "chain %2d  %4d flops  %s .. %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

global_connect

# legal places, every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $added {
  set location [$inst getLocation]
  utl::info FLW 967 [format "%s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$block dbuToMicrons [lindex $location 0]] [$block dbuToMicrons [lindex $location 1]]]
}

# nets whose pins changed
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
  }
}
foreach net [list $adaptive_d $answer_data $answer_error $scan_net] {
  dict set changed [$net getName] $net
}
utl::info FLW 968 "[llength $added] cells added, [dict size $changed] nets changed"

# hold on the new paths
# the new nets get their global routes first, since parasitics are estimated from them
global_route -end_incremental -allow_congestion
global_route -start_incremental
# only the changed nets may be buffered, so that no path of release 1.0 changes; hold repair
# inserts buffers and sizes no start cell, which the loop after it confirms
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set endpoints [list [$control findITerm D] [$control findITerm SI] $sink \
  [[register u_config.adaptive] findITerm D] [[register {u_config.answer[1]}] findITerm D] \
  [[register {u_config.answer[2]}] findITerm D]]
proc report_endpoints {endpoints} {
  foreach iterm $endpoints {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      utl::error FLW 975 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    report_checks -path_delay min -to $pin -format end -digits 1
    report_checks -path_delay max -to $pin -format end -digits 1
  }
}
report_endpoints $endpoints
# the fast corner's hold margin of the tile's closure stage, and more, since the new cells cost
# little: flat timing reads hold inside the top 4 to 6 ps worse than the tile alone
repair_timing -hold -hold_margin 15 -skip_pin_swap
report_endpoints $endpoints
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    utl::error FLW 977 "hold repair resized $name, a cell of release 1.0"
  }
}

# repair cells legalised, start cells locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set added 0
set rewired {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set rewired [$net getName] $net }
  }
}
dict for {name net} $changed { dict set rewired $name $net }
utl::info FLW 969 "$added cells added, [dict size $rewired] nets to route again"

# only the changed nets are routed again
set count 0
foreach net [dict values $rewired] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
utl::info FLW 970 "$count wires destroyed"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_change1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/change1_placed.odb

# detailed route in a session of its own; a pin without access point gets the wires around it
# destroyed and the route runs again, as in the closure stage
proc route_session {round} {
  set log $::env(LOG_DIR)/6_change1_route_$round.log
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
  set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $::change_dir/change1_route.tcl >& $log}]
  if {!$failed && [file exists $::env(RESULTS_DIR)/6_1_fill.odb]} { return "" }
  set file [open $log]
  set text [read $file]
  close $file
  return [expr {$text eq "" ? "no log" : [string range $text end-2000 end]}]
}
proc nets_around {inst} {
  set block [ord::get_db_block]
  set margin [$block micronsToDbu 1.0]
  set box [$inst getBBox]
  set nets {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $margin || [$obox xMin] > [$box xMax] + $margin} continue
    if {[$obox yMax] < [$box yMin] - $margin || [$obox yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}
set routed 0
for {set round 1} {$round <= 3} {incr round} {
  set tail [route_session $round]
  if {$tail eq ""} {
    set routed 1
    break
  }
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $tail -> name pin]} {
    utl::error FLW 971 "the detailed route of round $round stopped: $tail"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} {
    utl::error FLW 972 "the detailed route stopped on a pin of $name, which is not in the database"
  }
  global_route -start_incremental -allow_congestion
  set count 0
  foreach net [nets_around $inst] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 973 "round $round: $name/$pin has no access point, $count nets around it to route again"
  write_db $::env(RESULTS_DIR)/change1_placed.odb
}
if {!$routed} {
  utl::error FLW 974 "the detailed route did not finish in three rounds"
}
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
