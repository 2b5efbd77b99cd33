set work $::env(HANDOFF_WORK)
set output $::env(HANDOFF_LEF)
foreach path [list $::env(HANDOFF_TOP_ODB) $::env(HANDOFF_BUMPS)] {
  if {![file isfile $path]} {
    puts "Error: $path is missing"
    exit 1
  }
}
read_db $::env(HANDOFF_TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M1 to M7 come from the bloated abstract, but M8 and M9 carry only the supply grid and are
# obstructed by its exact shapes
write_abstract_lef -bloat_occupied_layers $work/rip_top_bloat.lef
write_abstract_lef $work/rip_top_exact.lef

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

proc obstructions {path} {
  set shapes {}
  set inside 0
  foreach line [read_lines $path] {
    if {[regexp {^  OBS} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^  END} $line]} {
      set inside 0
    } elseif {$inside && [regexp {LAYER (\S+)} $line -> layer]} {
      dict lappend shapes $layer {}
    } elseif {$inside && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend shapes $layer [list $x0 $y0 $x1 $y1]
    }
  }
  return $shapes
}

proc intersect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# rectangle minus cut
proc subtract {rect cut} {
  set inner [intersect $rect $cut]
  if {$inner eq {}} {
    return [list $rect]
  }
  lassign $rect x0 y0 x1 y1
  lassign $inner cx0 cy0 cx1 cy1
  set pieces {}
  foreach piece [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
                   [list $cx0 $y0 $cx1 $cy0] [list $cx0 $cy1 $cx1 $y1]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      lappend pieces $piece
    }
  }
  return $pieces
}

proc rect_text {rect} {
  return [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
}

# M8 and M9 supply straps
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    set straps($net,$layer) {}
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} {
        lappend straps($net,$layer) [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
          [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
}

# bump pins
# each covers the 12 um square on M8 and M9 around the three IR feed points of its bump
set reach 6.0
set bumps {}
foreach line [read_lines $::env(HANDOFF_BUMPS)] {
  if {![regexp {^sources\.(VDD|VSS) = (.*)$} $line -> net points]} {
    continue
  }
  set found [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $points]
  if {[llength $found] % 9 != 0} {
    puts "Error: $net feed points do not come in threes"
    exit 1
  }
  foreach {- x1 y1 - x2 y2 - x3 y3} $found {
    if {$x1 != $x2 || $x2 != $x3 || abs($y2 - $y1 - $reach) > 0.001 || abs($y3 - $y2 - $reach) > 0.001} {
      puts "Error: $net feed points at $x1 $y1 are not three on one strap"
      exit 1
    }
    lappend bumps [list $net [list [expr {$x2 - $reach}] [expr {$y2 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]]
  }
}
if {[llength $bumps] == 0} {
  puts "Error: no bumps in $::env(HANDOFF_BUMPS)"
  exit 1
}

set supply_text {}
set windows {}
foreach net {VSS VDD} use {GROUND POWER} {
  lappend supply_text "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;"
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net window
    if {$bump_net ne $net} {
      continue
    }
    lappend windows $window
    lappend supply_text "    PORT"
    foreach layer {M9 M8} {
      set shapes {}
      foreach strap $straps($net,$layer) {
        set shape [intersect $strap $window]
        if {$shape ne {}} {
          lappend shapes $shape
        }
      }
      if {$layer eq "M9" && [llength $shapes] != 1} {
        puts "Error: the $net bump at [lrange $window 0 1] covers [llength $shapes] M9 straps of its net"
        exit 1
      }
      lappend supply_text "      LAYER $layer ;"
      foreach shape $shapes {
        lappend supply_text [rect_text $shape]
      }
    }
    lappend supply_text "    END"
    incr count
  }
  lappend supply_text "  END $net"
  puts "$net: $count bump pins on M9 and M8"
}

# routing layers only
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set bloated [obstructions $work/rip_top_bloat.lef]
set exact [obstructions $work/rip_top_exact.lef]
set obstruction_text {"  OBS"}
foreach layer $routing {
  if {$layer in {M8 M9}} {
    if {![dict exists $exact $layer]} {
      puts "Error: the exact abstract has no $layer obstruction"
      exit 1
    }
    set rects [lsearch -all -inline -not [dict get $exact $layer] {}]
    foreach window $windows {
      set cut {}
      foreach rect $rects {
        lappend cut {*}[subtract $rect $window]
      }
      set rects $cut
    }
  } elseif {[dict exists $bloated $layer]} {
    set rects [lsearch -all -inline -not [dict get $bloated $layer] {}]
  } else {
    continue
  }
  lappend obstruction_text "    LAYER $layer ;"
  foreach rect $rects {
    lappend obstruction_text [string range [rect_text $rect] 2 end]
  }
}
lappend obstruction_text "  END"

# merged abstract
set lines [read_lines $work/rip_top_bloat.lef]
set text {}
set pin {}
set signal_pins 0
foreach line $lines {
  if {[regexp {^  PIN } $line]} {
    set pin [list $line]
    continue
  }
  if {$pin ne {}} {
    lappend pin $line
    if {[regexp {^  END } $line]} {
      if {[lsearch -regexp $pin {USE (POWER|GROUND)}] < 0} {
        lappend text {*}$pin
        incr signal_pins
      }
      set pin {}
    }
    continue
  }
  if {[regexp {^  OBS} $line]} {
    lappend text {*}$supply_text {*}$obstruction_text
    set skip 1
    continue
  }
  if {[info exists skip] && $skip} {
    if {[regexp {^  END} $line]} {
      set skip 0
    }
    continue
  }
  lappend text $line
}
set expected [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$signal_pins != $expected} {
  puts "Error: $signal_pins signal pins written, the block has $expected"
  exit 1
}
set file [open $output w]
puts -nonewline $file [join $text "\n"]
close $file

# read back
read_lef $output
set master [[ord::get_db] findMaster rip_top]
if {$master eq "NULL" || [llength [$master getMTerms]] != $signal_pins + 2} {
  puts "Error: $output does not read back as rip_top with $signal_pins signal and two supply pins"
  exit 1
}
puts "abstract: $signal_pins signal pins, [llength $bumps] bump pins, [format %.2f [expr {double([$master getWidth]) / $dbu}]] um x [format %.2f [expr {double([$master getHeight]) / $dbu}]] um"
