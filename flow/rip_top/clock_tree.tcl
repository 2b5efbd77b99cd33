set ::clock_tree_built 1
source $::env(TREE_SDC)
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

# clock arrival at SS at one pin, midway between early and late
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq "clk" && [lindex $key 1] eq "slow"} {
        lappend times $time
      }
    }
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

# mean latency at SS of the top's registers behind its gate
proc top_latency {} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[string match u_clkctl.* [get_full_name [$pin instance]]]} {
      continue
    }
    set total [expr {$total + [dict get $corners slow] * 1e12}]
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

# tile i rides the gate of pair min(i, 7 - i)
proc pair_latency {pair} {
  return [expr {max([tile_latency $pair], [tile_latency [expr {7 - $pair}]])}]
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

utl::info FLW 851 "tile insertion delay at SS [format %.1f $::tile_insertion] ps"
report_branches "tree"

# every branch is brought to the latest one
set gates {u_clkctl.u_gate_top.u_icg top_estimate}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend gates "u_clkctl.pair\\\[$pair\\\].u_gate.u_icg" [list pair_latency $pair]
}
set target 0.0
foreach {gate measure} $gates {
  set target [expr {max($target, [{*}$measure])}]
}
foreach {gate measure} $gates {
  set added [delay_branch $gate $target $measure]
  utl::info FLW 853 "$gate: $added delay buffers"
}
report_branches "balanced"

source [file join [file dirname [info script]] .. post_cts.tcl]
