set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# bus bits in index order
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 801 "no port matches $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# track positions in um
proc track_positions {layer axis low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set result {}
  foreach coord $coords {
    set um [expr {double($coord) / $dbu}]
    if {$um >= $low && $um <= $high} {
      lappend result $um
    }
  }
  return $result
}

# evenly spread tracks
proc spread {positions count} {
  set last [expr {[llength $positions] - 1}]
  if {$count > [llength $positions]} {
    utl::error FLW 802 "$count pins do not fit on [llength $positions] tracks"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $last / 2 : int(round(double($i) * $last / ($count - 1)))}]
    lappend picked [lindex $positions $index]
  }
  return $picked
}

proc place_on_edge {names edge layer positions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set size(M3) {0.018 0.072}
  set size(M4) {0.096 0.024}
  set size(M5) {0.024 0.096}
  foreach name $names position $positions {
    if {$name eq ""} {
      continue
    }
    switch $edge {
      north {set location [list $position $die_height]; set pin_size $size($layer)}
      south {set location [list $position 0]; set pin_size $size($layer)}
      east {set location [list $die_width $position]; set pin_size $size($layer)}
      west {set location [list 0 $position]; set pin_size $size($layer)}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
  }
}

set edge_margin 0.6

# north edge, links
set north {}
foreach base {link_valid link_vc link_head link_tail link_data link_crc link_credit link_up} {
  lappend north {*}[bus_bits $base]
}
set tracks [track_positions M3 x $edge_margin [expr {$die_width - $edge_margin}]]
place_on_edge $north north M3 [spread $tracks [llength $north]]

# south edge, crossbar and scan
set crossbar {}
foreach base {xbar_req_valid xbar_req_port xbar_req_ready xbar_valid xbar_vc xbar_head xbar_tail
              xbar_port xbar_nonmin xbar_crc_err xbar_data} {
  lappend crossbar {*}[bus_bits $base]
}
set control {}
foreach base {clk rst_n test_se tile_id} {
  lappend control {*}[bus_bits $base]
}
set scan_in [bus_bits test_scan_in]
set scan_out [bus_bits test_scan_out]
set chains [llength $scan_in]
set south {}
set per_chain [expr {double([llength $crossbar]) / $chains}]
for {set c 0} {$c < $chains} {incr c} {
  lappend south [lindex $scan_in $c]
  set first [expr {int(round($c * $per_chain))}]
  set last [expr {int(round(($c + 1) * $per_chain)) - 1}]
  lappend south {*}[lrange $crossbar $first $last]
  if {$c == $chains / 2 - 1} {
    lappend south {*}$control
  }
  lappend south [lindex $scan_out $c]
}
set tracks [track_positions M3 x $edge_margin [expr {$die_width - $edge_margin}]]
place_on_edge $south south M3 [spread $tracks [llength $south]]

# east and west bundles share slots so that bit k meets bit k of a mirrored neighbour
set centre_side {}
set outer_side {}
foreach {inward outward} {rd_out rd_in ev_out ev_in cfg_in cfg_out cnt_in cnt_out} {
  set inward_bits [bus_bits $inward]
  set outward_bits [bus_bits $outward]
  lappend centre_side {*}$inward_bits
  for {set k 0} {$k < [llength $inward_bits]} {incr k} {
    lappend outer_side [lindex $outward_bits $k]
  }
}
set tracks [track_positions M4 y $edge_margin [expr {$die_height - $edge_margin}]]
set slots [spread $tracks [llength $centre_side]]
place_on_edge $centre_side east M4 $slots
place_on_edge $outer_side west M4 $slots

# unplaced ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 803 "port [$bterm getName] has no place"
  }
}
