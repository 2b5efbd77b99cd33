set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc track_positions {layer axis low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set result {}
  foreach coord $coords {
    set position [um $coord]
    if {$position >= $low && $position <= $high} {
      lappend result $position
    }
  }
  return $result
}

proc spread {positions count} {
  set last [expr {[llength $positions] - 1}]
  if {$count > [llength $positions]} {
    utl::error FLW 831 "$count pins do not fit on [llength $positions] tracks"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $last / 2 : int(round(double($i) * $last / ($count - 1)))}]
    lappend picked [lindex $positions $index]
  }
  return $picked
}

proc nearest {positions target} {
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return $best
}

proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list [regsub {\[\d+\]$} $name ""] $index $name]
  }
  set names {}
  foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
    lappend names [lindex $bit 2]
  }
  return $names
}

proc place_at {name edge layer position} {
  set die_width [um [[[ord::get_db_block] getDieArea] xMax]]
  set die_height [um [[[ord::get_db_block] getDieArea] yMax]]
  set size(M4) {0.096 0.024}
  set size(M5) {0.024 0.096}
  set size(M6) {0.096 0.032}
  set size(M7) {0.032 0.072}
  switch $edge {
    north {set location [list $position $die_height]}
    south {set location [list $position 0]}
    west {set location [list 0 $position]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size($layer) -force_to_die_boundary
}

# whether x lies under an M7 strap of the power grid or within 0.15 um of one; the grid step
# (pdn.tcl) lays VSS straps 0.544 um wide centred 2.7 um east of the core's west edge, every
# 10.8 um, and VDD straps 1.44 um east of each, and checks that no exchange pin lies under one.
# Their via stacks down to the rails leave M5 and M6 pads 0.24 um above the south edge, and an
# exchange pin under a strap could not be reached: the base route of a trial run and the closure
# of run top-20 each ended with an M6 short and an M5 spacing violation at the pins under the
# VSS strap at x = 327.24 um.
proc under_strap {x} {
  set core_x [um [[[ord::get_db_block] getCoreArea] xMin]]
  # half the strap, the clearance and half the widest pin
  set reach [expr {0.272 + 0.15 + 0.02}]
  foreach shift {0.0 1.44} {
    set phase [expr {fmod($x - $core_x - 2.7 - $shift, 10.8)}]
    if {$phase < 0} {
      set phase [expr {$phase + 10.8}]
    }
    if {$phase <= $reach || $phase >= 10.8 - $reach} {
      return 1
    }
  }
  return 0
}

# pins on two alternating layers, optionally on tracks clear of the M7 straps
proc place_on_two_layers {names edge first second axis low high {clear_of_straps 0}} {
  set on_first {}
  set on_second {}
  foreach {a b} $names {
    lappend on_first $a
    if {$b ne ""} {
      lappend on_second $b
    }
  }
  foreach layer [list $first $second] {
    set tracks($layer) [track_positions $layer $axis $low $high]
    if {$clear_of_straps} {
      set tracks($layer) [lmap position $tracks($layer) {expr {[under_strap $position] ? [continue] : $position}}]
    }
  }
  foreach name $on_first position [spread $tracks($first) [llength $on_first]] {
    place_at $name $edge $first $position
  }
  foreach name $on_second position [spread $tracks($second) [llength $on_second]] {
    place_at $name $edge $second $position
  }
}

# tiles
set channel 1.62
set centre 64.26
set west_margin 3.24
set tile_y 6.48
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rip_tile"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
if {[llength $tiles] != 8} {
  utl::error FLW 832 "expected eight rip_tile instances, found [llength $tiles]"
}
set tiles [lsort -integer -index 0 $tiles]
set tile_width [um [[[lindex [lindex $tiles 0] 1] getMaster] getWidth]]
foreach tile $tiles {
  lassign $tile index inst
  if {$index < 4} {
    set x [expr {$west_margin + $index * ($tile_width + $channel)}]
    set orientation R0
  } else {
    set x [expr {$west_margin + 4 * $tile_width + 3 * $channel + $centre + ($index - 4) * ($tile_width + $channel)}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 833 [format "%s %s at %.3f %.3f" [$inst getName] $orientation [um [$box xMin]] [um [$box yMin]]]
}
set west_tile [lindex [lindex $tiles 3] 1]
set east_tile [lindex [lindex $tiles 4] 1]
set centre_low [um [[$west_tile getBBox] xMax]]
set centre_high [um [[$east_tile getBBox] xMin]]

# link and crossbar ports
set north_tracks [track_positions M5 x 0.5 [expr {$die_width - 0.5}]]
foreach tile $tiles {
  lassign $tile index inst
  foreach {prefix edge} {link north xbar south} {
    foreach name [port_bits "${prefix}${index}_*"] {
      set tile_pin [$inst findITerm [string map [list "${prefix}${index}_" "${prefix}_"] $name]]
      if {$tile_pin eq "NULL"} {
        utl::error FLW 834 "[$inst getName] has no pin for $name"
      }
      set box [$tile_pin getBBox]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      place_at $name $edge M5 [nearest $north_tracks $x]
    }
  }
}

# counter exchange
set exchange {}
for {set k 0} {$k < 64} {incr k} {
  for {set b 0} {$b < 5} {incr b} {
    lappend exchange "xchg_delta_out\[[expr {5 * $k + $b}]\]"
  }
  for {set b 0} {$b < 7} {incr b} {
    lappend exchange "xchg_delta_in\[[expr {7 * $k + $b}]\]"
  }
}
set middle [expr {($centre_low + $centre_high) / 2}]
set clock_gap 1.5
set half [expr {[llength $exchange] / 2}]
place_on_two_layers [lrange $exchange 0 [expr {$half - 1}]] south M5 M7 x [expr {$centre_low + 0.5}] [expr {$middle - $clock_gap}] 1
place_on_two_layers [lrange $exchange $half end] south M5 M7 x [expr {$middle + $clock_gap}] [expr {$centre_high - 0.5}] 1

# clock and resets
set control [port_bits clk]
lappend control {*}[port_bits rst_n] {*}[port_bits cnt_rst_n]
set tracks [track_positions M5 x [expr {$middle - $clock_gap + 0.3}] [expr {$middle + $clock_gap - 0.3}]]
foreach name $control x [spread $tracks [llength $control]] {
  place_at $name south M5 $x
}

# apb and test ports
# APB stays in the north band and test in the south band, because spread along the whole west
# edge they overflowed the 3 um margin beside u_tile0.
# The test group reaches only 1 um above the band, because with 6 um the 68 test pins beside
# u_tile0 all turned the corner from the band into that margin: global route overflowed there
# (10 of 10 overflows, x = 1.1 to 4.0 um, y = 6.3 to 7.4 um) and routed test_wrck round the
# north band (34 fF, 0.338 ns of slew at SS, run top-20). test_wrck goes lowest, since its
# clock rule takes double tracks.
set apb [port_bits apb_*]
set test [port_bits test_*]
set test [linsert [lsearch -all -inline -not -exact $test test_wrck] 0 test_wrck]
set tile_low [um [[[lindex [lindex $tiles 0] 1] getBBox] yMin]]
set tile_high [um [[[lindex [lindex $tiles 0] 1] getBBox] yMax]]
place_on_two_layers $apb west M4 M6 y [expr {$tile_high - 4.0}] [expr {$die_height - 0.3}]
place_on_two_layers $test west M4 M6 y 0.3 [expr {$tile_low + 1.0}]

foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 835 "port [$bterm getName] has no place"
  }
}

