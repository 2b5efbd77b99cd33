set ::clock_tree_built 1
source $::env(TREE_SDC)
estimate_parasitics -placement

# The builder balances the clock control registers with the deepest gated branch, about
# 400 ps after the clock gates whose enables they drive. Each enable register is clocked
# from its own gate's clock net instead, so that enable and gate see the same edge.
set block [ord::get_db_block]
for {set pair 0} {$pair < 4} {incr pair} {
  set gate [$block findInst "u_clkctl.pair\\\[$pair\\\].u_gate.u_icg"]
  set gate_net [[$gate findITerm CLK] getNet]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first "u_clkctl.gate_enable\[$pair\]" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    utl::error FLW 855 "gate_enable\[$pair\] matches [llength $registers] registers"
  }
  set clock_pin [[lindex $registers 0] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $gate_net
  utl::info FLW 856 "[[lindex $registers 0] getName] clocked from [$gate_net getName]"
}
estimate_parasitics -placement

# tile insertion delay from its slow view, midway between the shortest and longest tree path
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

# late clock arrival at one pin in ps; with both corners loaded the latest is the slow corner's
proc pin_latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# mean late arrival of the top's own registers, clock control left out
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

# buffers added at the root leave the tree below unchanged, so only the root's arrival is followed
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

# buffers at the root of a gated branch, one at a time, until it is within 6 ps of the target
proc delay_branch {gate target measure} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $gate] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set stem "clock_delay_[string map {. _ [ _ ] _ \\ {}} $gate]"
  set added 0
  while {[{*}$measure] < $target - 6.0 && $added < 24} {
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

# buffers in front of one tile's clock pin, one at a time, until it is within 6 ps of the target
# The two tiles of a pair sit at opposite ends of the row under one gate, so each tile is delayed alone.
proc delay_tile {tile target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [[$block findInst u_tile$tile] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]]
  set added 0
  while {[tile_latency $tile] < $::target - 6.0 && $added < 24} {
    insert_buffer -load_pins [get_pins u_tile$tile/clk] -buffer_cell BUFx4_ASAP7_75t_SL -location $location \
      -buffer_name clock_delay_tile${tile}_$added -net_name clock_delay_tile${tile}_net_$added
    estimate_parasitics -placement
    incr added
  }
  return $added
}

utl::info FLW 851 "tile insertion delay at SS [format %.1f $::tile_insertion] ps"
report_branches "tree"

# every tile is brought to the latest branch
set ::target [top_estimate]
for {set tile 0} {$tile < 8} {incr tile} {
  set ::target [expr {max($::target, [tile_latency $tile])}]
}
for {set tile 0} {$tile < 8} {incr tile} {
  utl::info FLW 854 "u_tile$tile: [delay_tile $tile $::target] delay buffers"
}

# The port budgets count from the mean arrival of the top's registers, and each tile's own
# budgets from the mean arrival of its registers. The top registers are therefore brought
# level with the latest tile, not below it, so that no tile input sees its data early.
set latest 0.0
for {set tile 0} {$tile < 8} {incr tile} {
  set latest [expr {max($latest, [tile_latency $tile])}]
}
set added [delay_branch u_clkctl.u_gate_top.u_icg [expr {$latest + 6.0}] top_estimate]
utl::info FLW 853 "top registers: $added delay buffers"
report_branches "balanced"

source [file join [file dirname [info script]] .. post_cts.tcl]
