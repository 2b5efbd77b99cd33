source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_dir [file dirname [file normalize [info script]]]
load_design base_6_final.odb base_6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_state {title} {
  utl::info FLW 880 "$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

# netlist snapshot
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

# tile clock trim
# the tree delays each tile clock in 20 ps steps and leaves it up to 20 ps early, so tiles whose
# crossbar ready inputs miss setup at SS get delay buffers moved from SLVT to LVT and then to
# RVT, about 5 ps at SS and 1.5 ps of input hold at FF a half step, chosen on the extracted wires
# and applied once the incremental route has started. This session has both corners loaded and
# read setup about 5 ps better and hold about 3 ps worse than sign-off (run top-18), so the trim
# stops above 6 ps of hold, where run top-18 stopped above 12 ps and left u_tile1 and u_tile2
# at -15.3 and -11.5 ps of setup with 16 ps of hold. It aims at 14 ps of setup: aimed at 10,
# it left +2.6 ps at sign-off on xbar7_req_ready (run top-20). A step that would take the paths
# leaving the tile below 14 ps of setup, or below what they had, is not made.
proc tile_inputs {tile} {
  set pins {}
  foreach pin [get_pins u_tile$tile/*] {
    if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tile_outputs {tile} {
  return [get_pins -quiet -filter "direction == output" u_tile$tile/*]
}

# the worst setup slack of the paths that leave a tile, which a later tile clock takes from
proc worst_leaving {pins} {
  set path [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1]
  return [get_property $path slack]
}

proc worst_slack {kind pins} {
  set path [find_timing_paths -path_delay $kind -to $pins -group_path_count 1 -endpoint_path_count 1]
  return [get_property $path slack]
}

set trim_setup 14.0
set trim_hold 6.0
set trims {}
for {set tile 0} {$tile < 8} {incr tile} {
  set pins [tile_inputs $tile]
  set outputs [tile_outputs $tile]
  set leaving_floor [expr {min([worst_leaving $outputs], $trim_setup)}]
  set setup [worst_slack max $pins]
  set hold [worst_slack min $pins]
  set first_setup $setup
  set first_hold $hold
  set moved {}
  set steps 0
  set done 0
  foreach inst [lsort [lmap cell [get_cells clock_delay_tile${tile}_*] {get_full_name $cell}]] {
    set flavour SL
    foreach next {L R} {
      if {$setup >= $trim_setup} {
        set done 1
        break
      }
      replace_cell $inst BUFx4_ASAP7_75t_$next
      set next_setup [worst_slack max $pins]
      set next_hold [worst_slack min $pins]
      if {$next_hold < $trim_hold || [worst_leaving $outputs] < $leaving_floor} {
        replace_cell $inst BUFx4_ASAP7_75t_$flavour
        set done 1
        break
      }
      set flavour $next
      set setup $next_setup
      set hold $next_hold
      incr steps
    }
    if {$flavour ne "SL"} { dict set moved $inst $flavour }
    if {$done} break
  }
  dict for {inst flavour} $moved {
    replace_cell $inst BUFx4_ASAP7_75t_SL
    dict set trims $inst $flavour
  }
  if {$steps > 0} {
    utl::info FLW 900 [format "u_tile%d clock: %d half steps on %d delay buffers, input setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF" \
      $tile $steps [dict size $moved] $first_setup $setup $first_hold $hold]
  }
}

# incremental global route
# it starts before any edit, because nets made earlier get no route (EST-0005), and
# detailed_placement runs only to set up the legaliser grid that insert_buffer needs
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental -allow_congestion
dict for {inst flavour} $trims {
  replace_cell $inst BUFx4_ASAP7_75t_$flavour
}
estimate_parasitics -global_routing
report_state "global route estimate"
detailed_placement

# a buffer goes next to test_wrck, because the port BUFx2 drove the 38 um to the tree with
# 0.37 ns of slew (run top-14)
set port [$block findBTerm test_wrck]
lassign [$port getFirstPinLocation] found port_x port_y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [get_nets test_wrck] -buffer_cell BUFx8_ASAP7_75t_SL \
  -location [list [expr {double($port_x) / $dbu + 2.0}] [expr {double($port_y) / $dbu}]] \
  -buffer_name port_buffer_test_wrck -net_name port_buffer_test_wrck_net

# design repair
repair_design -max_wire_length 150

# repair leaves tie nets alone
source [file join [file dirname [info script]] tie_split.tcl]

# drivers within 20% of the slew limit are sized up, because repair skips nets held constant
# in func that sign-off still judges (a 26-load NOR2x1 in the clock control at 350 ps)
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

# drivers of tile inputs over 50 ps at SS are sized up, twice at most, because the views assume
# a 25 ps edge and 288 ps inputs cost 29 ps inside the tile (flat timing of run top-11)
set sized 0
foreach round {1 2} {
  set done {}
  foreach pin [get_pins -quiet u_tile*/*] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 50} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[dict exists $done [$inst getName]]} continue
    dict set done [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base size suffix flavour]} continue
    if {[string match TIE* $base] || [string match DFF* $base] || [string match SDF* $base] || [string match ICG* $base]} continue
    foreach bigger {2 3 4 5 6 8 10 12} {
      if {$bigger <= $size} continue
      set candidate ${base}x${bigger}${suffix}_ASAP7_75t_$flavour
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        replace_cell [$inst getName] $candidate
        incr sized
        break
      }
    }
  }
}
utl::info FLW 898 "$sized drivers of tile inputs sized up for slew"

# the tile reset path goes to SLVT, keeping its layout and wires, because in staggered shift it
# runs from phase 0 to phase 1 and missed by 9.2 ps at SS (run top-14), which func cannot see
set swapped 0
foreach path [find_timing_paths -path_delay max -from [get_cells {core_reset_n$_DFF_P_}] \
    -to [get_pins u_tile*/rst_n] -group_path_count 8 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical] || [string match {core_reset_n*} [get_full_name $cell]]} continue
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] && [[ord::get_db] findMaster $faster] ne "NULL"} {
      replace_cell [$inst getName] $faster
      incr swapped
    }
  }
}
utl::info FLW 899 "$swapped cells on the tiles' reset paths to SLVT"

# timing repair
repair_timing -setup -setup_margin 10 -skip_pin_swap
report_state "after setup repair"

# sign-off read 2 ps less hold at FF than this estimate with a 4 ps margin (run top-11)
repair_timing -hold -hold_margin 5 -skip_pin_swap
report_state "after hold repair"

# staggered-shift repairs, which the func constraints of this stage do not time

# a reset pin of a tile on phases 1 to 3 that shares its driver with another tile and sees over
# 100 ps of slew gets a driver of its own, fed beside the shared one, because core_reset_n to
# u_tile1/rst_n runs from phase 0 to phase 1 and missed setup by 5.9 ps at SS behind one BUFx12
# that drove the reset pins of u_tile0 to u_tile2 over 162 um (192 ps of slew, run top-16)
set split 0
foreach tile {1 2 3 4 5 6} {
  set load [$block findITerm u_tile$tile/rst_n]
  set net [$load getNet]
  set driver NULL
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] getName] ne "u_tile$tile"} {
      incr others
    }
  }
  set slew [get_property [get_pins u_tile$tile/rst_n] slew_max]
  if {$driver eq "NULL" || $others == 0 || $slew <= 100} continue
  set shared [$driver getInst]
  set input [$shared findITerm A]
  if {![string match BUF* [[$shared getMaster] getName]] || $input eq "NULL"} {
    utl::warn FLW 901 "u_tile$tile/rst_n: its driver [$shared getName] is no buffer, so it keeps it"
    continue
  }
  set name reset_driver_tile$tile
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $out
  [$inst findITerm A] connect [$input getNet]
  [$inst findITerm Y] connect $out
  lassign [$shared getLocation] x y
  $inst setLocation $x [expr {$y + round(0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  incr split
  utl::info FLW 902 [format "u_tile%d/rst_n: own driver %s beside %s, slew was %.0f ps" $tile $name [$shared getName] $slew]
}
global_connect
utl::info FLW 903 "$split tile reset pins given a driver of their own"

# each gate_enable register of the clock control gets one hold buffer at its data input, because
# the phase_pulse to gate_enable hops missed hold by 0.6 ps at FF in staggered shift (run top-16),
# their registers sitting behind three clock delay buffers; func holds these registers constant,
# and their setup margin in staggered shift is over 600 ps
set held 0
foreach pin [get_pins -quiet {u_clkctl.gate_enable[*]$_DFF_P_/D}] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name shift_hold_$held -net_name shift_hold_${held}_net
  incr held
}
if {$held == 0} {
  utl::error FLW 904 "no gate_enable register found in the clock control"
}
utl::info FLW 905 "$held gate_enable inputs given a hold buffer"
report_state "after staggered-shift repairs"

# the cell that drives test_shift_phase goes to the west end of the south band, beside its port,
# because repair places it where the net's global route runs: run top-18 left it in the north
# band (wire8833, 80.6 ps of wire and 243 ps of slew at the port), and taking such buffers out
# in this stage (first try of run top-20) left their nets with up to 653 ps of slew
set port [$block findBTerm test_shift_phase]
lassign [$port getFirstPinLocation] found port_x port_y
set port_driver [[$port getNet] getFirstOutput]
set moved_driver ""
if {$port_driver ne "NULL"} {
  set inst [$port_driver getInst]
  lassign [$inst getLocation] x y
  set away [expr {double(abs($x - $port_x) + abs($y - $port_y)) / $dbu}]
  if {$away > 20.0 && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$port_x + round(5.0 * $dbu)}] [expr {round(3.0 * $dbu)}]
    set moved_driver [$inst getName]
    utl::info FLW 914 [format "%s, driver of test_shift_phase, moved from %.0f um away to the port" [$inst getName] $away]
  }
}

# legalise changed cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {$name eq $moved_driver} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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

# The route runs in a session of its own (flow/rip_top/eco_route.tcl). A pin that the router then
# finds without access point (DRT-1231 at an untouched SE pin of u_events in release 1.2) gets the
# wires of every net around its cell destroyed, and the route runs again, three rounds at most.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  return $inst
}
# the signal nets of every standard cell whose outline lies within 1 um of the cell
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
    if {[[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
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

set routed 0
for {set round 1} {$round <= 3} {incr round} {
  set tail [route_session $round]
  if {$tail eq ""} {
    set routed 1
    break
  }
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $tail -> name pin]} {
    utl::error FLW 907 "the detailed route of round $round stopped: $tail"
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 908 "the detailed route stopped on a pin of $name, which is not in the database"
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
  utl::info FLW 909 "round $round: $name/$pin has no access point, $count nets around it to route again"
  write_db $::env(RESULTS_DIR)/eco_placed.odb
}
if {!$routed} {
  utl::error FLW 911 "the detailed route stopped in three rounds"
}
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
