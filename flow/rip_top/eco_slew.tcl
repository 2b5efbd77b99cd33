# Second ECO stage on the routed top, on the database of the first (flow/rip_top/eco.tcl),
# copied in as base_6_final.odb.
# The sign-off of the first stage (run top-11) left 45 pins over the slew limit at SS and 84
# at FF, nearly all on one net: place6339 (BUFx10, LVT) drives 160 loads across the
# counters, 0.33 ns at SS and 0.36 ns at FF, where the first stage's wire estimate had put it
# under 0.26 ns. This stage reads the extracted parasitics of that database and sizes up the
# driver of every pin within 5% of the limit at either corner: a buffer becomes BUFx16f in
# SLVT, any other cell the next drive strength of its flavour. A trial that split every net
# over a fanout of 40 instead cost 120 ps of setup and was dropped. Only the nets on the
# sized cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design base_6_final.odb base_6_final.sdc
set block [ord::get_db_block]

proc report_state {title} {
  utl::info FLW 900 "$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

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
report_state "first stage, extracted"
set before [snapshot]

# drivers of the pins near the slew limit, from the extracted parasitics
set limit [sta::max_slew_check_limit]
set drivers {}
foreach pin [get_pins -quiet */*] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 0.95 * $limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![dict exists $drivers [$inst getName]] || [dict get $drivers [$inst getName]] < $slew} {
      dict set drivers [$inst getName] $slew
    }
  }
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The incremental route takes its routes from the existing wires; it routes the nets of the
# sized cells when it ends.
global_route -start_incremental -allow_congestion

set sized 0
dict for {name slew} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set target ""
  if {[regexp {^(DFF|SDF|ICG|TIE)} $master]} {
    utl::warn FLW 906 [format "%s (%s) drives a pin at %.0f ps and is left as it is" $name $master $slew]
    continue
  }
  if {[string match BUF* $master]} {
    set target BUFx16f_ASAP7_75t_SL
  } elseif {[regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base size suffix flavour]} {
    foreach bigger {2 3 4 5 6} {
      if {$bigger <= $size} continue
      set candidate ${base}x${bigger}${suffix}_ASAP7_75t_$flavour
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        set target $candidate
        break
      }
    }
  }
  if {$target eq "" || $target eq $master} {
    utl::warn FLW 903 [format "%s (%s) drives a pin at %.0f ps and has no larger size here" $name $master $slew]
    continue
  }
  replace_cell $name $target
  utl::info FLW 904 [format "%s: %s to %s, worst load slew %.0f ps" $name $master $target $slew]
  incr sized
}
utl::info FLW 905 "$sized drivers sized up"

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

# nets on new, resized, moved or reconnected cells lose their wires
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
utl::info FLW 901 "$added cells added, $changed changed"
dict for {name net} $rewired {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 902 "[dict size $rewired] nets to route again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
