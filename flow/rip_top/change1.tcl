source $::env(SCRIPTS_DIR)/load.tcl
set ::change_dir [file dirname [file normalize [info script]]]
load_design base_6_final.odb base_6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_corners {title} {
  set figures {}
  foreach scene {slow fast} {
    foreach kind {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      lappend figures [format "%s %s %.1f ps" $scene [dict get {max setup min hold} $kind] $worst]
    }
  }
  utl::info FLW 940 "$title: [join $figures {, }]"
}

read_spef -corner slow $::env(RESULTS_DIR)/base_6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/base_6_final.spef
set_propagated_clock [all_clocks]
report_corners "release 1.0, extracted"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the incremental route starts before any edit, because nets made earlier get no route
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing

# cells by query
# registers keep their synthesis names with the flop type after the $, so gates and nets are
# found from them
proc register {name} {
  set prefix "[string map {[ {\[} ] {\]}} $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 941 "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc load_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
  }
  return $cells
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
  }
  return $nets
}

proc common {first second} {
  return [dict filter $first script {name value} { dict exists $second $name }]
}

# every flop is a scan flop with QN alone, so each net below carries the inverted address bit
set word_bit0 [pin_net [register {u_apb.command_addr[2]}] QN]
set word_bit1 [pin_net [register {u_apb.command_addr[3]}] QN]
set word_bit2 [pin_net [register {u_apb.command_addr[4]}] QN]

# the decode of word <= 5 has one gate that both word bits 1 and 2 feed, an OA211 that ANDs
# (!word[1] | !word[2]) with word[6:3] == 0
set decode [dict values [common [load_cells $word_bit1] [load_cells $word_bit2]]]
if {[llength $decode] != 1 || ![string match OA211* [[[lindex $decode 0] getMaster] getName]]} {
  utl::error FLW 942 "word bits 1 and 2 of the tile decode meet in [llength $decode] cells, not one OA211"
}
set decode [lindex $decode 0]
set decode_pin ""
foreach iterm [$decode getITerms] {
  if {[$iterm getNet] eq $word_bit1} { set decode_pin $iterm }
}

# ID bits 12 and 14 are set by one net, the top read of word 0
set bit12 [register {u_apb.response_data[12]}]
set bit14 [register {u_apb.response_data[14]}]
set id_read [dict values [common \
  [input_nets [[[pin_net $bit12 D] getFirstOutput] getInst]] \
  [input_nets [[[pin_net $bit14 D] getFirstOutput] getInst]]]]
if {[llength $id_read] != 1} {
  utl::error FLW 943 "the data inputs of response_data bits 12 and 14 share [llength $id_read] nets, not one"
}
set id_read [lindex $id_read 0]
set bit0 [register {u_apb.response_data[0]}]
set bit1 [register {u_apb.response_data[1]}]
utl::info FLW 944 "decode [$decode getName] ([[$decode getMaster] getName]), ID read [$id_read getName]"

# edit
set added {}
set touched {}
proc add_gate {name master inputs near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  [$inst findITerm Y] connect $output
  dict set ::touched [$output getName] $output
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $output
}
proc move_pin {iterm net} {
  dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# word 6 joins the valid tile words, so (!word[1] | !word[2]) becomes (!word[0] | !word[1] | !word[2])
set word_valid [add_gate change1_word_valid OR2x2_ASAP7_75t_R [list A $word_bit0 B $word_bit1] $decode]
move_pin $decode_pin $word_valid

# the ID read clears response bit 0 and sets bit 1, for 0x52495002
set id_read_n [add_gate change1_id_read_n INVx1_ASAP7_75t_R [list A $id_read] $bit0]
set data0 [add_gate change1_id_bit0 AND2x2_ASAP7_75t_R [list A [pin_net $bit0 D] B $id_read_n] $bit0]
move_pin [$bit0 findITerm D] $data0
set data1 [add_gate change1_id_bit1 OR2x2_ASAP7_75t_R [list A [pin_net $bit1 D] B $id_read] $bit1]
move_pin [$bit1 findITerm D] $data1

# sweep gates left without loads
set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name net} $touched {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict size [load_cells $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
    set sweeping 1
  }
}
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
global_connect
utl::info FLW 945 "[llength $added] gates added, $swept swept"

# legalise the new gates
# every other cell is locked, so that none of release 1.0 moves
proc place_added {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
place_added
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 946 [format "%s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}

# hold on the new paths
# the new gates only lengthen paths, so a hold buffer goes only where the estimate reads less
# than 5 ps, the closure stage's margin
set outputs [lmap inst $added { get_pins [$inst getName]/Y }]
set buffered 0
foreach path [find_timing_paths -path_delay min -scenes fast -through $outputs -group_path_count 20 -endpoint_path_count 1 -slack_max 5] {
  set pin [get_property $path endpoint]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  move_pin $iterm [add_gate change1_hold_$buffered BUFx2_ASAP7_75t_R [list A [$iterm getNet]] $inst]
  incr buffered
}
if {$buffered > 0} {
  place_added
}
utl::info FLW 947 "$buffered hold buffers on the new paths"
report_checks -path_delay max -scenes slow -through $outputs -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -through $outputs -group_path_count 4 -endpoint_path_count 1 -format end

# changes against release 1.0
set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { dict incr counts resized }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { dict incr counts moved }
}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} { dict incr counts removed }
}
utl::info FLW 948 "cells: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved"
if {[dict get $counts moved] > 0 || [dict get $counts resized] > 0} {
  utl::error FLW 949 "cells of release 1.0 were moved or resized"
}

# route again
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 950 "$rerouted nets to route again: [join [dict keys $touched] {, }]"
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners "after the edit, global route estimate"
write_db $::env(RESULTS_DIR)/change1_placed.odb

# the detailed route runs in a session of its own (change1_route.tcl), so that a route that stops
# leaves no router state for the next try. A pin without access point (DRT-1231, which stopped
# the tile's closure stage on an untouched pin) gets the wires of every net within 1 um of its
# cell destroyed, and the route runs again, three rounds at most.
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
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

set routed 0
for {set round 1} {$round <= 3} {incr round} {
  set log $::env(LOG_DIR)/6_change1_route_$round.log
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
  set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $::change_dir/change1_route.tcl >& $log}]
  if {!$failed && [file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
    set routed 1
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> name pin]} {
    utl::error FLW 951 "the detailed route of round $round stopped: [string range $text end-2000 end]"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} {
    utl::error FLW 952 "the detailed route stopped on $name/$pin, which is not in the database"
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
  utl::info FLW 953 "round $round: $name/$pin has no access point, $count nets around it to route again"
  incr rerouted $count
  write_db $::env(RESULTS_DIR)/change1_placed.odb
}
if {!$routed} {
  utl::error FLW 954 "the detailed route stopped in three rounds"
}
utl::info FLW 955 "$rerouted nets routed again"
file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
