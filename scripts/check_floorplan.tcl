set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "ok    %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

# flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach pair [split [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : ""}]] {
  if {[regexp {^(\w+)=(.*)$} $pair -> name value]} {
    dict set settings $name $value
  }
}

# targets
set limits_file [open $::env(CHECK_LIMITS)]
set limits [read $limits_file]
close $limits_file
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  result 0 limits "no routing top_layer in $::env(CHECK_LIMITS)"
  set top_layer M1
}
set utilization_target 56.0
set utilization_tolerance 5.0
set chain_max 320
set channel_max 10.0
set slvt_max 32.0

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# routing layers
set setting [dict get $settings MAX_ROUTING_LAYER]
result [expr {$setting eq $top_layer}] routing_layer_setting "MAX_ROUTING_LAYER $setting, target $top_layer"
set database_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$database_layer eq $top_layer}] routing_layer_database "database top layer $database_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [routing_level $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_edge {name} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_box $name] x0 y0 x1 y1
  if {$x0 eq ""} {
    return none
  }
  if {$y1 >= [um [$die yMax]]} {return north}
  if {$y0 <= [um [$die yMin]]} {return south}
  if {$x1 >= [um [$die xMax]]} {return east}
  if {$x0 <= [um [$die xMin]]} {return west}
  return inside
}

proc check_sides {rules} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    incr count
    if {$expected eq "" || [pin_edge $name] ne $expected} {
      lappend wrong "$name:[pin_edge $name]"
    }
  }
  result [expr {[llength $wrong] == 0}] pin_sides "$count ports, [llength $wrong] off their side [lrange $wrong 0 4]"
}

# placement legality and supplies
set placement_errors [catch {check_placement} message]
result [expr {!$placement_errors}] placement_legal [expr {$placement_errors ? $message : "check_placement clean"}]
foreach net_name {VDD VSS} {
  set grid_errors [catch {check_power_grid -net $net_name} message]
  result [expr {!$grid_errors}] "power_grid_$net_name" [expr {$grid_errors ? $message : "check_power_grid clean"}]
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result [expr {$floating == 0}] supply_pins "$floating cell supply pins on no net"

# utilization and threshold voltage mix
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0}]
result [expr {$slvt_share <= $slvt_max}] slvt_share [format "%.1f%% of %d cells, at most %.0f%%" $slvt_share $cells $slvt_max]

# scan path tracing
proc next_on_chain {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[string match test_scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# source port through buffers
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

if {$level eq "rip_tile"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" $utilization $core_area $utilization_target $utilization_tolerance]

  check_sides {link_* north xbar_* south clk south rst_n south tile_id* south test_* south
               cnt_in* east cfg_in* east ev_out* east rd_out* east
               cnt_out* west cfg_out* west ev_in* west rd_in* west}

  # mirrored bit alignment
  set misaligned {}
  set pairs 0
  foreach {inward outward} {cnt_in cnt_out cfg_in cfg_out ev_out ev_in rd_out rd_in} {
    for {set k 0} {[pin_box "$outward\[$k\]"] ne ""} {incr k} {
      lassign [pin_box "$inward\[$k\]"] -> a0 -> a1
      lassign [pin_box "$outward\[$k\]"] -> b0 -> b1
      incr pairs
      if {$a0 eq "" || abs(($a0 + $a1) - ($b0 + $b1)) > 0.002} {
        lappend misaligned "$inward\[$k\]"
      }
    }
  }
  result [expr {[llength $misaligned] == 0 && $pairs > 0}] bundle_heights "$pairs pairs, [llength $misaligned] at different heights [lrange $misaligned 0 4]"

  # scan chains
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend scan_flops [$inst getName]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
  result [expr {[llength $plain_flops] == 0}] scan_flops "[llength $scan_flops] scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 4]"
  set enabled 0
  foreach name $scan_flops {
    if {[source_port [[[$block findInst $name] findITerm SE] getNet]] eq "test_se"} {
      incr enabled
    }
  }
  result [expr {$enabled == [llength $scan_flops]}] scan_enable "$enabled of [llength $scan_flops] scan enables driven from test_se"

  set visited [dict create]
  set lengths {}
  set broken {}
  for {set c 0} {[$block findBTerm "test_scan_in\[$c\]"] ne "NULL"} {incr c} {
    set net [[$block findBTerm "test_scan_in\[$c\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
      set found [next_on_chain $net]
      set flops {}
      set ports {}
      foreach item $found {
        if {[string match *dbITerm* $item]} {
          lappend flops $item
        } else {
          lappend ports [$item getName]
        }
      }
      if {[llength $flops] == 1} {
        set inst [[lindex $flops 0] getInst]
        if {[dict exists $visited [$inst getName]]} {
          lappend broken "chain $c loops at [$inst getName]"
          break
        }
        dict set visited [$inst getName] $c
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && $ports eq [list "test_scan_out\[$c\]"]} {
        set ended 1
        break
      } else {
        lappend broken "chain $c forks or stops after $length flops"
        break
      }
    }
    if {!$ended && [llength $broken] == 0} {
      lappend broken "chain $c does not reach test_scan_out\[$c\]"
    }
    lappend lengths $length
  }
  set chains [llength $lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set needed [expr {([llength $scan_flops] + $chain_max - 1) / $chain_max}]
  result [expr {[llength $broken] == 0}] scan_stitch "$chains chains traced [lrange $broken 0 2]"
  result [expr {[dict size $visited] == [llength $scan_flops]}] scan_coverage "[dict size $visited] of [llength $scan_flops] scan flops on a chain"
  result [expr {$longest <= $chain_max}] scan_length "longest chain $longest flops, at most $chain_max, lengths [lsort -integer -unique $lengths]"
  result [expr {$longest - $shortest <= 1}] scan_balance "chains of $shortest to $longest flops, $needed chains needed at $chain_max"
  set setting [dict get $settings SCAN_CHAIN_MAX]
  result [expr {$setting <= $chain_max}] scan_setting "SCAN_CHAIN_MAX $setting"
}

if {$level eq "rip_top"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "info  %-28s %.1f%% of %.0f um2 with the tiles, %d cells" utilization $utilization $core_area $cells]

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rip_tile"} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend tiles [list $index $inst]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  result [expr {[llength $tiles] == 8}] tile_count "[llength $tiles] rip_tile instances"

  set wrong {}
  set die [$block getDieArea]
  foreach tile $tiles {
    lassign $tile index inst
    set expected [expr {$index < 4 ? "R0" : "MY"}]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $expected || ![$inst isFixed] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
        || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      lappend wrong "[$inst getName]:[$inst getOrient]:[$inst getPlacementStatus]"
    }
  }
  result [expr {[llength $wrong] == 0}] tile_placement "orientation R0 west and MY east, fixed, inside the die [lrange $wrong 0 3]"

  set channels {}
  set wide {}
  for {set i 0} {$i < 7} {incr i} {
    set left [[lindex [lindex $tiles $i] 1] getBBox]
    set right [[lindex [lindex $tiles [expr {$i + 1}]] 1] getBBox]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    if {$i == 3} {
      set centre_low [um [$left xMax]]
      set centre_high [um [$right xMin]]
      continue
    }
    lappend channels [format %.2f $gap]
    if {$gap <= 0 || $gap > $channel_max} {
      lappend wide $i
    }
  }
  result [expr {[llength $wide] == 0}] channels "widths $channels um, at most $channel_max"
  puts [format "info  %-28s %.2f um, from %.2f to %.2f" centre_region [expr {$centre_high - $centre_low}] $centre_low $centre_high]

  # channels between tiles
  set in_channels 0
  set tile_low [um [[[lindex [lindex $tiles 0] 1] getBBox] yMin]]
  set tile_high [um [[[lindex [lindex $tiles 0] 1] getBBox] yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y <= $tile_low || $y >= $tile_high} {
      continue
    }
    for {set i 0} {$i < 7} {incr i} {
      if {$i == 3} {
        continue
      }
      set low [um [[[lindex [lindex $tiles $i] 1] getBBox] xMax]]
      set high [um [[[lindex [lindex $tiles [expr {$i + 1}]] 1] getBBox] xMin]]
      if {$x > $low && $x < $high} {
        incr in_channels
      }
    }
  }
  result [expr {$in_channels == 0}] channel_keepout "$in_channels cells between tiles"

  check_sides {link* north xbar* south xchg_* south clk south rst_n south cnt_rst_n south apb_* west test_* west}

  # port positions
  set astray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_box $name] x0 -> x1
    if {$x0 eq ""} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    if {[regexp {^(link|xbar)(\d)_} $name -> prefix index]} {
      set box [[lindex [lindex $tiles $index] 1] getBBox]
      if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} {
        lappend astray $name
      }
    } elseif {[regexp {^(xchg_|clk$|rst_n$|cnt_rst_n$)} $name]} {
      if {$x < $centre_low || $x > $centre_high} {
        lappend astray $name
      }
    }
  }
  result [expr {[llength $astray] == 0}] pin_spans "[llength $astray] ports outside their tile or the centre [lrange $astray 0 4]"
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
