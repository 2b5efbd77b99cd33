set ::clock_tree_built 1
source $::env(TREE_SDC)
estimate_parasitics -placement

# tile insertion, mean of the shortest and longest tree path
set file [open $::env(TILE_VIEWS)/rip_tile_slow.lib]
set text [read $file]
close $file
set paths {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $kind]
  regexp $pattern $text -> value
  lappend paths $value
}
set ::tile_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

# late arrival in ps, which is the slow corner when both are loaded
proc pin_latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# mean top register arrival
proc top_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_clkctl.* $name] || [string match u_tile* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# buffers added at the root leave the tree below unchanged, so only the root arrival is followed
set ::top_root u_clkctl.u_gate_top.u_icg/GCLK
set ::top_depth [expr {[top_latency] - [pin_latency $::top_root]}]

proc top_estimate {} {
  return [expr {[pin_latency $::top_root] + $::top_depth}]
}

proc tile_latency {tile} {
  return [expr {[pin_latency u_tile$tile/clk] + $::tile_insertion}]
}

proc report_branches {title} {
  set line [format "%s: top registers %.1f ps" $title [top_latency]]
  for {set tile 0} {$tile < 8} {incr tile} {
    append line [format ", u_tile%d %.1f" $tile [tile_latency $tile]]
  }
  utl::info FLW 852 $line
}

# branch delay buffers
proc delay_branch {gate target measure} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $gate] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set stem "clock_delay_[string map {. _ [ _ ] _ \\ {}} $gate]"
  set added 0
  while {[{*}$measure] < $target - 10.0 && $added < 24} {
    set net [[[$block findInst $gate] findITerm GCLK] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_SL -location $location \
      -buffer_name ${stem}_$added
    estimate_parasitics -placement
    if {$added == 0 && $gate eq "u_clkctl.u_gate_top.u_icg"} {
      foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set ::top_root [[$iterm getInst] getName]/Y
        }
      }
    }
    incr added
  }
  return $added
}

# tile delay buffers
# the two tiles of a pair sit at opposite ends of the row under one gate, so each is delayed alone
proc delay_tile {tile target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [[$block findInst u_tile$tile] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]]
  set added 0
  while {[tile_latency $tile] < $::target - 10.0 && $added < 24} {
    insert_buffer -load_pins [get_pins u_tile$tile/clk] -buffer_cell BUFx4_ASAP7_75t_SL -location $location \
      -buffer_name clock_delay_tile${tile}_$added -net_name clock_delay_tile${tile}_net_$added
    estimate_parasitics -placement
    incr added
  }
  return $added
}

# long clock nets get repeaters every 40 um along the south band, because branches of up to
# 300 um from the centre added 300 ps a stage once routed round the tiles (run top-9)
proc item_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc repeat_sink {sink stem} {
  set step 40.0
  set band_y 3.0
  lassign [item_location $sink] sink_x sink_y
  lassign [item_location [[$sink getNet] getFirstOutput]] driver_x driver_y
  set outside [expr {$sink_x < $::centre_low || $sink_x > $::centre_high || $driver_x < $::centre_low || $driver_x > $::centre_high}]
  if {$outside && abs($sink_x - $driver_x) > 20.0} {
    set legs [list [list $sink_x $sink_y $sink_x $band_y] [list $sink_x $band_y $driver_x $band_y] \
      [list $driver_x $band_y $driver_x $driver_y]]
  } else {
    set legs [list [list $sink_x $sink_y $sink_x $driver_y] [list $sink_x $driver_y $driver_x $driver_y]]
  }
  set total 0.0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set load [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  set added 0
  for {set distance $step} {$distance < $total - $step / 4} {set distance [expr {$distance + $step}]} {
    set left $distance
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $length} {
        set fraction [expr {$length > 0 ? $left / $length : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set left [expr {$left - $length}]
    }
    set buffer [insert_buffer -load_pins $load -buffer_cell BUFx12_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name ${stem}_$added -net_name ${stem}_net_$added]
    set load [get_pins [get_full_name $buffer]/A]
    incr added
  }
  return $added
}

# tile clock drivers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::centre_low [expr {double([[[$block findInst u_tile3] getBBox] xMax]) / $dbu}]
set ::centre_high [expr {double([[[$block findInst u_tile4] getBBox] xMin]) / $dbu}]
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [item_location [[$block findInst u_tile$tile] findITerm clk]] x y
  insert_buffer -load_pins [get_pins u_tile$tile/clk] -buffer_cell BUFx8_ASAP7_75t_SL \
    -location [list $x [expr {$y - 1.0}]] -buffer_name clock_driver_tile$tile -net_name clock_driver_tile${tile}_net
}

# long sinks of the clk tree
set long_sinks {}
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT"} {
      continue
    }
    set master [[$sink getInst] getMaster]
    set pin [[$sink getMTerm] getName]
    if {$driver ne "NULL"} {
      lassign [item_location $sink] sink_x sink_y
      lassign [item_location $driver] driver_x driver_y
      if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > 45.0} {
        lappend long_sinks $sink
      }
    }
    set output ""
    if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
      set output [[$sink getInst] findITerm Y]
    } elseif {[string match {ICG*} [$master getName]] && $pin eq "CLK"} {
      set output [[$sink getInst] findITerm GCLK]
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
set added 0
set index 0
foreach sink $long_sinks {
  incr added [repeat_sink $sink clock_repeater_$index]
  incr index
}
estimate_parasitics -placement
utl::info FLW 857 "[llength $long_sinks] clock sinks over 45 um from their driver, $added repeaters"
report_branches "repeated"

# tiles to the latest branch
set ::target [top_estimate]
for {set tile 0} {$tile < 8} {incr tile} {
  set ::target [expr {max($::target, [tile_latency $tile])}]
}
for {set tile 0} {$tile < 8} {incr tile} {
  utl::info FLW 854 "u_tile$tile: [delay_tile $tile $::target] delay buffers"
}

# the top registers are brought to the mean tile arrival, because top and tile port budgets
# both count from their own mean arrival (early tiles missed setup by 38 ps in run top-10)
set mean 0.0
for {set tile 0} {$tile < 8} {incr tile} {
  set mean [expr {$mean + [tile_latency $tile] / 8.0}]
}
set added [delay_branch u_clkctl.u_gate_top.u_icg $mean top_estimate]
utl::info FLW 853 "top registers: $added delay buffers"

# clock control registers are delayed to the top register level, because several drive ports
# and port registers of one clock must arrive within 5% of the period
set level [top_estimate]
set delayed 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match u_clkctl.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set location [list [expr {double([$box xMin]) / 1000}] [expr {double([$box yMin]) / 1000}]]
  set stem "clock_delay_[string map {. _ [ _ ] _ \\ {} $ _} [$inst getName]]"
  set index 0
  while {[get_property $pin arrival_max_rise] < $level - 20.0 && $index < 40} {
    set batch [expr {max(1, int(($level - [get_property $pin arrival_max_rise]) / 25.0))}]
    for {set count 0} {$count < $batch} {incr count} {
      insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_SL -location $location \
        -buffer_name ${stem}_$index -net_name ${stem}_net_$index
      incr index
    }
    estimate_parasitics -placement
  }
  if {$index > 0} {
    incr delayed
    utl::info FLW 858 [format "%s: %d delay buffers, %.1f ps" [$inst getName] $index [get_property $pin arrival_max_rise]]
  }
}
utl::info FLW 859 "$delayed registers off the top branch delayed to [format %.1f $level] ps"
report_branches "balanced"

# APB clock mux input
# the APB registers share scan chains with the top registers, so the mux input goes on the top
# tree net whose arrival plus the mux and APB tree comes nearest the top registers
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}

lassign [lindex $::apb_test_clock 0] mux_name mux_pin
set mux [$block findInst $mux_name]
set apb_sinks [clock_sinks [[$mux findITerm Y] getNet]]
set apb_total 0.0
foreach name [dict keys $apb_sinks] {
  set apb_total [expr {$apb_total + [get_property [sta::find_pin $name/CLK] arrival_max_rise]}]
}
set apb_depth [expr {$apb_total / [dict size $apb_sinks] - [pin_latency $mux_name/Y]}]
set mux_delay [expr {[pin_latency $mux_name/Y] - [pin_latency $mux_name/B]}]
set apb_target [expr {[top_estimate] - $apb_depth - $mux_delay}]
lassign [item_location [$mux findITerm $mux_pin]] mux_x mux_y

set chosen ""
set best 1e9
set nets [list [[[$block findInst u_clkctl.u_gate_top.u_icg] findITerm GCLK] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  set arrival [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lassign [item_location $driver] x y
  set score [expr {abs($arrival - $apb_target) + 0.5 * (abs($x - $mux_x) + abs($y - $mux_y))}]
  if {$score < $best} {
    set best $score
    set chosen $net
    set chosen_arrival $arrival
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
[$mux findITerm $mux_pin] connect $chosen
estimate_parasitics -placement
utl::info FLW 897 [format "APB clock mux input on %s at %.1f ps for a target of %.1f ps (APB tree %.1f ps, mux %.1f ps, %d registers)" \
  [$chosen getName] $chosen_arrival $apb_target $apb_depth $mux_delay [dict size $apb_sinks]]

# scan hops across the APB clock mux
# hold repair cannot see these hops because the two sides are asynchronous in func, so each
# gets one BUFx2 of about 10 ps at FF (hold was -0.7 ps in shift without it, run top-11)
set hops {}
foreach pin [get_pins -quiet */SI] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} continue
  set driver [[$si getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} continue
  if {[dict exists $apb_sinks [$inst getName]] != [dict exists $apb_sinks [[$driver getInst] getName]]} {
    lappend hops $pin
  }
}
set index 0
foreach pin $hops {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_hold_$index -net_name scan_hold_net_$index
  incr index
}
utl::info FLW 892 "[llength $hops] scan hops across the APB clock mux buffered"

# the gate clones share one tie cell in the centre for their scan enable (1.3 ns of slew at SS, run top-10)
source [file join [file dirname [info script]] tie_split.tcl]

# the pair enables reach the gate clones beside the far tiles, so they are repaired before timing
repair_design_helper

source [file join [file dirname [info script]] .. post_cts.tcl]
