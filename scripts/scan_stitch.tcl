set block [ord::get_db_block]
set db [ord::get_db]
set chain_max $::env(SCAN_CHAIN_MAX)

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flop output net
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $output connect $net
  }
  return $net
}

# dangling ties and buffers
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
      }
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# flops and chain ports
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set in_name [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "test_scan_in"}]
set out_name [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "test_scan_out"}]
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$in_name\\\[(\\d+)\\\]\$" [$bterm getName] -> c]} {
    lappend scan_in [list $c $bterm]
  }
  if {[regexp "^$out_name\\\[(\\d+)\\\]\$" [$bterm getName] -> c]} {
    lappend scan_out [list $c $bterm]
  }
}
set scan_in [lsort -integer -index 0 $scan_in]
set scan_out [lsort -integer -index 0 $scan_out]
set chains [llength $scan_in]
set count [llength $flops]
set needed [expr {($count + $chain_max - 1) / $chain_max}]
utl::info FLW 821 "scan: $count flops, $chains chain ports, at least $needed chains needed"

# with too few ports the chains are still stitched so that the flow goes on, and the floorplan check reports the length
if {$needed > $chains} {
  utl::warn FLW 822 "$count flops need $needed chains of at most $chain_max, the tile has $chains ports"
}

# balanced chains in bands from west to east
set by_x {}
foreach inst $flops {
  lappend by_x [list {*}[location $inst] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set short [expr {$count / $chains}]
set long_chains [expr {$count % $chains}]
set start 0
set report {}
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$short + ($c < $long_chains ? 1 : 0)}]
  set band [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length

  # up the west half of the band and down the east half, so both ends sit at the south edge
  set half [expr {$length / 2}]
  set west [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 2]
  }

  set previous [[lindex [lindex $scan_in $c] 1] getNet]
  foreach inst $order {
    set shift_input [$inst findITerm SI]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [output_net $inst]
  }

  # chain output replaces the port tie
  set port [lindex [lindex $scan_out $c] 1]
  set old_net [$port getNet]
  $port disconnect
  set net [odb::dbNet_create $block "scan_out_$c"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$c"]
  lassign [location [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $port connect $net
  if {$old_net ne "NULL"} {
    sweep $old_net
  }
  lappend report [format "chain %2d  %4d flops  %s .. %s" $c $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

foreach line $report {
  puts $line
}
utl::info FLW 823 "scan: $chains chains of $short to [expr {$short + ($long_chains > 0 ? 1 : 0)}] flops"
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $report "\n"]
close $file
