set slvt_max 32.0
set hold_share_max 8.0
set utilization_target 56.0
set channel_max 10.0
set failures 0

proc result {ok name figure limit} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-34s %-30s %-22s %s" $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

proc open_block {path} {
  if {![file isfile $path]} {
    puts "error: $path is missing"
    puts "PHYSICAL FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um2 {block value} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# cell figures
proc cell_figures {block} {
  set figures [dict create cells 0 area 0.0 slvt 0 hold 0 hold_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [um2 $block [expr {[$master getWidth] * [$master getHeight]}]]
    dict set figures area [expr {[dict get $figures area] + $area}]

    # taps fill area but are no logic, so they do not dilute the SLVT share
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    dict incr figures cells
    if {[string match *_SL [$master getName]]} {
      dict incr figures slvt
    }

    # the resizer names every buffer that hold repair inserts hold<number>
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  return $figures
}

set tile [open_block $::env(PHYS_TILE_ODB)]
set top [open_block $::env(PHYS_TOP_ODB)]
set tile_figures [cell_figures $tile]
set top_figures [cell_figures $top]

set copies 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "rip_tile"} {
    incr copies
  }
}
if {$copies != 8} {
  puts "error: the top holds $copies rip_tile instances, not 8"
  puts "PHYSICAL FAIL"
  exit 1
}

# block figures
set block_figures [dict create]
foreach key {cells area slvt hold hold_area} {
  dict set block_figures $key [expr {[dict get $top_figures $key] + 8 * [dict get $tile_figures $key]}]
}

puts [format "%-34s %-30s %-22s %s" check figure limit result]

# threshold voltage mix
foreach level {tile top block} {
  set figures [set ${level}_figures]
  set share [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}]
  result [expr {$share <= $slvt_max}] "slvt_share $level" \
    [format "%.1f%% of %d cells" $share [dict get $figures cells]] [format "at most %.0f%%" $slvt_max]
}

# hold buffers
foreach level {tile top block} {
  set figures [set ${level}_figures]
  set share [expr {100.0 * [dict get $figures hold_area] / max(1e-9, [dict get $figures area])}]
  result [expr {$share < $hold_share_max}] "hold_buffer_area $level" \
    [format "%.2f%% (%d cells, %.1f um2)" $share [dict get $figures hold] [dict get $figures hold_area]] \
    [format "under %.0f%%" $hold_share_max]
}

# tile utilization
set core [$tile getCoreArea]
set core_area [um2 $tile [expr {[$core dx] * [$core dy]}]]
set utilization [expr {100.0 * [dict get $tile_figures area] / $core_area}]
puts [format "%-34s %-30s %-22s %s" "utilization tile" [format "%.1f%% of %.0f um2" $utilization $core_area] \
  [format "target %.0f%%" $utilization_target] INFO]

# channels
set tiles {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "rip_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_low [[[lindex $tiles 0 1] getBBox] yMin]
set tile_high [[[lindex $tiles 0 1] getBBox] yMax]
for {set i 0} {$i < 7} {incr i} {
  if {$i == 3} {
    continue
  }
  set west [lindex $tiles $i 1]
  set east [lindex $tiles [expr {$i + 1}] 1]
  set gap [um $top [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  result [expr {$gap <= $channel_max}] "channel [$west getName] [$east getName]" \
    [format "%.2f um" $gap] [format "at most %.0f um" $channel_max]
}

# centre region, taps left out
set inner_west [[[lindex $tiles 3 1] getBBox] xMax]
set inner_east [[[lindex $tiles 4 1] getBBox] xMin]
set region_west $inner_east
set region_east $inner_west
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] < $inner_west || [$box xMax] > $inner_east || $y < $tile_low || $y > $tile_high} {
    continue
  }
  set region_west [expr {min($region_west, [$box xMin])}]
  set region_east [expr {max($region_east, [$box xMax])}]
}
if {$region_west > $region_east} {
  result 0 "centre region" "no top cell between the inner tiles" [format "at most %.0f um" $channel_max]
} else {
  set west_gap [um $top [expr {$region_west - $inner_west}]]
  set east_gap [um $top [expr {$inner_east - $region_east}]]
  result [expr {$west_gap <= $channel_max}] "channel [[lindex $tiles 3 1] getName] centre" \
    [format "%.2f um" $west_gap] [format "at most %.0f um" $channel_max]
  result [expr {$east_gap <= $channel_max}] "channel centre [[lindex $tiles 4 1] getName]" \
    [format "%.2f um" $east_gap] [format "at most %.0f um" $channel_max]
}

if {$failures > 0} {
  puts "PHYSICAL FAIL ($failures)"
  exit 1
}
puts "PHYSICAL PASS"
