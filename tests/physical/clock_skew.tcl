source [file join [file dirname [info script]] .. flat_timing load_flat.tcl]

set skew_max 100.0
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set clocks [dict get {func {clk apb_clk test_wrck} shift {shift_clk0 shift_clk1 shift_clk2 shift_clk3}} $mode]
set failures 0

proc fail {message} {
  puts "error: $message"
  incr ::failures
}

if {$parasitics ne "extracted"} {
  fail "$mode $corner has no parasitics, so its clocks have no built tree to judge"
}

# shift clocks on every pair gate
# each phase is created again on every clone of its pair gate that the tree builder made
proc through_buffers {pin direction} {
  set found {}
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      set cell [get_cells -of_objects $other]
      if {[string match BUF* [get_property $cell ref_name]]} {
        set next [expr {$direction eq "input" ? "Y" : "A"}]
        lappend pending [get_pins [get_full_name $cell]/$next]
      } else {
        lappend found $other
      }
    }
  }
  return $found
}

if {$mode eq "shift"} {
  for {set phase 0} {$phase < 4} {incr phase} {
    set gate [get_cells -quiet "u_clkctl.pair\[$phase\].u_gate.u_icg"]
    if {[llength $gate] != 1} {
      fail "pair gate $phase not found"
      continue
    }
    set source [through_buffers [get_pins [get_full_name $gate]/ENA] output]
    if {[llength $source] != 1} {
      fail "the enable of pair gate $phase has [llength $source] drivers"
      continue
    }
    set outputs {}
    foreach pin [through_buffers [lindex $source 0] input] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "ENA"} {
        lappend outputs [get_pins [get_full_name $cell]/GCLK]
      }
    }
    set wanted [lsort [lmap pin $outputs {get_full_name $pin}]]
    set defined {}
    if {[llength [get_clocks -quiet shift_clk$phase]] == 1} {
      set defined [lsort [lmap pin [get_property [get_clocks shift_clk$phase] sources] {get_full_name $pin}]]
    }
    # a clock that the constraints already give to every gate is kept as they define it
    set origin constraints
    if {$defined ne $wanted} {
      set edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 2}] [expr {2 * $phase + 9}]]
      create_generated_clock -name shift_clk$phase -source [get_ports clk] -master_clock clk -edges $edges $outputs
      set origin "this check, the constraints give [llength $defined]"
    }
    puts [format "clock shift_clk%d on %d gates (%s): %s" $phase [llength $outputs] $origin \
      [join [lsort [lmap pin $outputs {get_full_name [get_cells -of_objects $pin]}]] " "]]
  }
}
set_propagated_clock [all_clocks]

# pin latencies
proc latencies {pin transitions side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
          continue
        }
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {![dict exists $found $clock] || ($side eq "max" ? $latency > [dict get $found $clock] : $latency < [dict get $found $clock])} {
          dict set found $clock $latency
        }
      }
      $paths finish
    }
  }
  return $found
}

# active clock edge
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return [dict get {rise rise fall fall ^ rise v fall} $active]
}

# registers
set registers {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set registers [get_full_name $pin] [list $pin [active_edge $pin]]
  }
}

# nominal skew
# the derates are off, because they belong to the timing checks
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max
foreach clock $clocks {
  set count($clock) 0
}
dict for {name entry} $registers {
  lassign $entry pin edge
  dict for {clock latency} [latencies $pin $edge max] {
    if {![info exists count($clock)]} {
      continue
    }
    incr count($clock)
    if {![info exists latest($clock)] || $latency > [lindex $latest($clock) 0]} {
      set latest($clock) [list $latency $name]
    }
    if {![info exists earliest($clock)] || $latency < [lindex $earliest($clock) 0]} {
      set earliest($clock) [list $latency $name]
    }
  }
}

# derated skew for information, common path removed
set_timing_derate -early 0.95
set_timing_derate -late 1.05
sta::worst_slack_cmd max
set order {}
set parent [dict create]
set pending {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    lappend pending $source
  }
}
set seen [dict create]
while {[llength $pending] > 0} {
  set next {}
  foreach pin $pending {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $pin
    lappend order $name
    if {[dict exists $registers $name]} {
      continue
    }
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set target [$edge to_pin]
      if {[$edge role] in {wire combinational} && [sta::is_clock $target] && ![dict exists $seen [get_full_name $target]]} {
        if {![dict exists $parent [get_full_name $target]]} {
          dict set parent [get_full_name $target] $name
        }
        lappend next $target
      }
    }
    $edges finish
  }
  set pending $next
}

# each node keeps, per clock, the two latest late and two earliest early arrivals below it,
# each from a different branch
proc keep {list item better} {
  foreach kept $list {
    if {[lindex $kept 2] eq [lindex $item 2]} {
      if {[expr [lindex $item 0] $better [lindex $kept 0]]} {
        set list [lsearch -all -inline -not -exact $list $kept]
        break
      } else {
        return $list
      }
    }
  }
  lappend list $item
  set list [lsort -real -index 0 -[expr {$better eq ">" ? "decreasing" : "increasing"}] $list]
  return [lrange $list 0 1]
}

foreach clock $clocks {
  set mixed($clock) {}
}
foreach name [lreverse $order] {
  set pin [dict get $seen $name]
  if {[dict exists $registers $name]} {
    set edge [lindex [dict get $registers $name] 1]
    set late_here [latencies $pin $edge max]
    set early_here [latencies $pin $edge min]
    foreach clock $clocks {
      if {[dict exists $late_here $clock]} {
        set below($name,$clock) [list [list [list [dict get $late_here $clock] $name $name]] \
          [list [list [dict get $early_here $clock] $name $name]]]
      }
    }
  } else {
    set late_here [latencies $pin rise max]
    set early_here [latencies $pin rise min]
    if {[dict size $late_here] == 0} {
      set late_here [latencies $pin fall max]
      set early_here [latencies $pin fall min]
    }
    foreach clock $clocks {
      if {![info exists below($name,$clock)]} {
        continue
      }
      lassign $below($name,$clock) lates earlies
      if {[dict exists $late_here $clock]} {
        set common [expr {[dict get $late_here $clock] - [dict get $early_here $clock]}]
      } elseif {[dict size $late_here] > 0} {
        set master [lindex [dict keys $late_here] 0]
        set common [expr {[dict get $late_here $master] - [dict get $early_here $master]}]
      } else {
        set common 0.0
      }
      foreach late $lates {
        foreach early $earlies {
          if {[lindex $late 2] ne [lindex $early 2]} {
            set value [expr {[lindex $late 0] - [lindex $early 0] - $common}]
            if {$mixed($clock) eq "" || $value > [lindex $mixed($clock) 0]} {
              set mixed($clock) [list $value [lindex $late 1] [lindex $early 1]]
            }
          }
        }
      }
    }
  }
  if {![dict exists $parent $name]} {
    continue
  }
  set up [dict get $parent $name]
  foreach clock $clocks {
    if {![info exists below($name,$clock)]} {
      continue
    }
    lassign $below($name,$clock) lates earlies
    if {![info exists below($up,$clock)]} {
      set below($up,$clock) {{} {}}
    }
    lassign $below($up,$clock) up_lates up_earlies
    foreach late $lates {
      set up_lates [keep $up_lates [lreplace $late 2 2 $name] >]
    }
    foreach early $earlies {
      set up_earlies [keep $up_earlies [lreplace $early 2 2 $name] <]
    }
    set below($up,$clock) [list $up_lates $up_earlies]
    unset below($name,$clock)
  }
}

# report
set file [open $report w]
foreach clock $clocks {
  if {$count($clock) == 0} {
    fail "$clock reaches no register in $mode"
    continue
  }
  lassign $earliest($clock) first first_register
  lassign $latest($clock) last last_register
  set skew [sta::time_sta_ui [expr {$last - $first}]]
  set ok [expr {$parasitics eq "extracted" && $skew <= $skew_max}]
  if {!$ok} {
    incr failures
  }
  set line [format "skew %-5s %-4s %-10s %6d registers  insertion %6.1f to %6.1f ps  skew %6.1f ps  at most %.0f  %s" \
    $mode $corner $clock $count($clock) [sta::time_sta_ui $first] [sta::time_sta_ui $last] $skew $skew_max \
    [expr {$ok ? "PASS" : "FAIL"}]]
  puts $line
  puts $file $line
  puts $file "  earliest $first_register"
  puts $file "  latest   $last_register"
  if {$mixed($clock) ne ""} {
    lassign $mixed($clock) value late_register early_register
    set line [format "derated %-5s %-4s %-10s late against early, common path removed %6.1f ps (information)" \
      $mode $corner $clock [sta::time_sta_ui $value]]
    puts $line
    puts $file $line
    puts $file "  late     $late_register"
    puts $file "  early    $early_register"
  }
}
close $file

if {$failures > 0} {
  exit 1
}
