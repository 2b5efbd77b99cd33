set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# drop analysis feed points
set points(VDD) {}
set points(VSS) {}
for {set i 0} {$i < $::columns} {incr i} {
  for {set j 0} {$j < $::rows} {incr j} {
    set x [expr {$::first_x + $i * $::bump_pitch}]
    set y [expr {$::first_y + $j * $::bump_pitch}]
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $x) >= 8.0} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y * $dbu >= [$wire yMin] && $point_y * $dbu <= [$wire yMax]} {
            lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
}
set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "# written by flow/rip_top/bumps.tcl: bumps at a $::bump_pitch um pitch, three feed points a bump on its net's M9 strap"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  if {[llength $points($net_name)] == 0} {
    utl::error FLW 841 "no M9 strap of $net_name lies under a bump"
  }
  puts $file "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $file
utl::info FLW 842 "bumps: $::columns x $::rows, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"

# no exchange pin under an M7 strap or within 0.15 um of one, which the floorplan keeps its
# pins clear of by the same rule (under_strap in floorplan.tcl): a pin there cannot be reached
proc pins_under_straps {} {
  set block [ord::get_db_block]
  set reach [$block micronsToDbu 0.15]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend spans [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}] [$wire yMin]]
        }
      }
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match xchg_delta_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    foreach span $spans {
      lassign $span low high bottom
      if {[$box xMax] > $low && [$box xMin] < $high} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
set trapped [pins_under_straps]
if {[llength $trapped] > 0} {
  utl::error FLW 843 "[llength $trapped] exchange pins under an M7 strap: [join [lrange $trapped 0 9] {, }]"
}
utl::info FLW 844 "no exchange pin under an M7 strap"
