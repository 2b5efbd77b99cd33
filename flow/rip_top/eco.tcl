# ECO on the routed top (the variant's copy of the base 6_final.odb).
# The misses that the first whole sign-off of the routed top listed, by cause:
#  * hold in capture and shift, -493 ps at SS: in the test modes the APB registers take the
#    core clock through the APB clock mux, and the tree builder had hung 26 delay buffers
#    (delaybuf_*_clk) on that branch, so they were clocked 590 ps after the top registers
#    they exchange scan and response data with; the chain is removed.
#  * setup on the top's scan outputs and on the core reset to the tiles, hold on link inputs
#    at FF, slew on the test reset and the pair gates' scan enable: no gate-level repair had
#    run after global routing. Repair runs here in func with parasitics from the incremental
#    global route, and the tiles of phase 1 (u_tile1, u_tile6) carry the shift modes' setup
#    uncertainty of 100 ps, since only there does a shift clock capture one core period
#    after phase 0.
#  * one M6 short between xchg_delta_in[415] and [419]: both nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design base_6_final.odb base_6_final.sdc
set block [ord::get_db_block]

proc report_state {title} {
  utl::info FLW 880 "$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

# the cells and connections before the edits
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

read_spef -corner slow $::env(RESULTS_DIR)/base_6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/base_6_final.spef
set_propagated_clock [all_clocks]
report_state "routed, extracted"

set before [snapshot]


# 1. the APB clock branch of the test modes
set net [[[$block findInst clkbuf_0_top_clk] findITerm A] getNet]
set chain {}
while {1} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match delaybuf_*_clk [$driver getName]]} {
    break
  }
  lappend chain [$driver getName]
  set net [[$driver findITerm A] getNet]
}
if {[llength $chain] != 26} {
  utl::error FLW 881 "expected 26 delay buffers ahead of clkbuf_0_top_clk, found [llength $chain]"
}
utl::info FLW 882 "APB test clock: removing [llength $chain] delay buffers behind [[$net getFirstOutput] getInst] ([[[$net getFirstOutput] getInst] getName])"
# Each buffer's loads move to its input net, and the buffer and its output net go. This is
# written out with the netlist edit commands, since remove_buffers strips every buffer of the
# design when its list does not match.
foreach name $chain {
  set input [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $output -filter "direction == input"] {
    disconnect_pin $output $pin
    connect_pin $input $pin
  }
  delete_instance [get_cells $name]
  delete_net $output
}
set apb_clock_net [[[$block findInst clkbuf_0_top_clk] findITerm A] getNet]
utl::info FLW 885 "APB test clock net [$apb_clock_net getName], driven by [[[$apb_clock_net getFirstOutput] getInst] getName]"
report_state "APB test clock branch shortened, extracted wires of the rest"

# The repairs estimate wires from an incremental global route, which takes its routes from
# the existing wires. It starts after the removal above, since an edit between an estimate
# and a repair leaves the estimate stale (EST-0104). Nets made before it starts have no
# route (EST-0005), so the buffers below come after it; insert_buffer then needs the
# legaliser's grid, which detailed_placement sets up (no cell moves, all being legal).
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
report_state "global route estimate"
detailed_placement

# Tile clock trims. Inputs of a tile from the ports and the top registers are budgeted
# against the mean arrival of the top registers, and the tiles' clock pins lie 20 to 50 ps
# earlier than that budget wants: the first sign-off of this ECO left setup at SS of -11.7 ps
# on ports into u_tile7, -11.2 ps into u_tile3, -6.5 into u_tile4 and -3.4 into u_tile5 in
# func, while every path out of a tile had 110 ps or more to spare and hold into those tiles
# had 16 to 18 ps at FF. Each of them gets one delay buffer of about 20 ps at SS (11 at FF)
# ahead of its clock pin. u_tile1 missed by -34.2 ps in shift only (phase 1 captures one
# period after phase 0, with 100 ps of uncertainty) but kept 3.8 ps of hold at FF on the same
# inputs; a trim there made hold repair add back more delay than it gave (-23.9 ps of hold
# left in a trial with two), so it gets none.
set trims {3 1 4 1 5 1 7 1}
foreach {tile count} $trims {
  set pin [[$block findInst u_tile$tile] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron] - 1.0}]]
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -load_pins [get_pins u_tile$tile/clk] -buffer_cell BUFx4_ASAP7_75t_SL -location $location \
      -buffer_name clock_trim_tile${tile}_$added -net_name clock_trim_tile${tile}_net_$added
  }
}
report_state "tile clocks trimmed"

# Scan hops between the APB registers and the other top registers. In the test modes both
# take the core clock, the APB registers through the APB clock mux, and a hop from QN to the
# next SI has no logic: the first sign-off of this ECO read -0.7 ps of hold at FF in shift on
# such hops, which func repair cannot see (there the two sides are asynchronous). Each SI pin
# whose flop and scan predecessor lie on different sides gets one BUFx2 of about 10 ps at FF.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}
set apb_side [clock_sinks [$block findNet apb_clock]]
if {[dict size $apb_side] == 0} {
  utl::error FLW 891 "no register found behind the APB clock net apb_clock"
}
set hops {}
foreach pin [get_pins -quiet */SI] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} continue
  set driver [[$si getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} continue
  if {[dict exists $apb_side [$inst getName]] != [dict exists $apb_side [[$driver getInst] getName]]} {
    lappend hops $pin
  }
}
set index 0
foreach pin $hops {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name scan_hold_$index -net_name scan_hold_net_$index
  incr index
}
utl::info FLW 892 "[dict size $apb_side] registers behind the APB clock mux, [llength $hops] scan hops across it buffered"


# 2. slew, capacitance and fanout
repair_design

# Repair leaves tie nets alone. The pair gates' tied-low scan enable reached the builder's
# clones of those gates beside the far tiles from one TIELO cell in the centre (94 fF,
# 1.3 ns of slew at SS). Each load more than 20 um from its tie cell gets a tie cell of its own.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE*_ASAP7_* $master]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  lassign [$inst getLocation] tie_x tie_y
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($load_x - $tie_x) + abs($load_y - $tie_y) <= 20 * $dbu} continue
    set name "tie_split_$split"
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $net
    [$new findITerm [[$output getMTerm] getName]] connect $net
    $new setLocation $load_x $load_y
    $new setPlacementStatus PLACED
    incr split
  }
}
utl::info FLW 886 "$split tie cells added beside their loads"

# Repair also leaves nets that case analysis holds constant in func, such as the 26-load
# NOR2x1 output in the clock control (350 ps at SS), which the sign-off still judges for
# slew. A driver whose output slew is within 20% of the limit is sized up in its own flavour.
set limit [sta::max_slew_check_limit]
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base size suffix flavour]} continue
  if {[string match TIE* $base] || [string match DFF* $base] || [string match SDF* $base] || [string match ICG* $base]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.8 * $limit} continue
    foreach bigger {2 3 4 5 6} {
      if {$bigger <= $size} continue
      set candidate ${base}x${bigger}${suffix}_ASAP7_75t_$flavour
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        replace_cell [$inst getName] $candidate
        utl::info FLW 887 [format "%s: %s to %s, output slew %.0f ps" [$inst getName] $master $candidate $slew]
        incr sized
        break
      }
    }
  }
}
utl::info FLW 888 "$sized drivers sized up for slew"

# 3. setup in func, with the shift modes' uncertainty where a shift clock captures one period after phase 0
set_clock_uncertainty -setup 100 [get_pins {u_tile1/clk u_tile6/clk}]
repair_timing -setup -setup_margin 10 -skip_pin_swap
report_state "after setup repair"

# 4. hold at both corners, with 5 ps of margin: the first sign-off of this ECO read 2 ps
# less at FF than the global route estimate after a repair with 4
repair_timing -hold -hold_margin 5 -skip_pin_swap
report_state "after hold repair"

# legalise the new and changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets to route again: every net on a new, resized, moved or reconnected cell, the merged
# clock net and the two shorted exchange nets
set rewired {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set rewired [$net getName] $net }
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} { incr removed }
}
utl::info FLW 883 "$added cells added, $changed changed, $removed removed"
dict set rewired [$apb_clock_net getName] $apb_clock_net
foreach port {{xchg_delta_in[415]} {xchg_delta_in[419]}} {
  set net [[$block findBTerm $port] getNet]
  dict set rewired [$net getName] $net
}
dict for {name net} $rewired {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 884 "[dict size $rewired] nets to route again"
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_state "after legalisation, global route estimate"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/eco_placed.odb

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# The router can end on a violation between a rerouted net and a tile's obstruction (one M2
# spacing beside u_tile0 in the second trial of this ECO). The nets that the report names
# lose their wires and are routed again, twice at most.
proc drc_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $file
  return [dict keys $nets]
}
write_db $::env(RESULTS_DIR)/eco_routed.odb
for {set round 1} {$round <= 2} {incr round} {
  set names [drc_nets $::env(REPORTS_DIR)/6_eco_drc.rpt]
  if {[llength $names] == 0} break
  utl::info FLW 889 "reroute round $round: [join $names {, }]"
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 890 "no net $name in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the in-session uncertainty stays out of the written constraints
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
