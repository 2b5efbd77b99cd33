# high-fanout nets are split into clusters of neighbouring loads, each behind its own buffer,
# because placement drove the counter enables from a few large buffers, one with 160 loads over
# 60 um and 0.36 ns of slew at FF once routed (run top-11)
set fanout_limit 48
set cluster_size 24
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc load_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split along the longer side
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]]
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $fanout_limit} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isBlock]} continue
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} { set clock 1 }
  }
  if {!$clock} {
    lappend wide_nets $net
  }
}

set added 0
foreach net $wide_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
    lassign [load_location $iterm] x y
    lappend loads [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
  }
  set clusters [split_loads $loads $cluster_size]
  foreach cluster $clusters {
    set pins [lmap load $cluster { lindex $load 0 }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / [llength $cluster] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 2 }]] / [llength $cluster] / double($dbu)}]
    insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name fanout_tree_$added -net_name fanout_tree_net_$added
    incr added
  }
  utl::info FLW 893 "[$net getName]: [llength $loads] loads in [llength $clusters] clusters"
}
utl::info FLW 894 "[llength $wide_nets] nets over $fanout_limit loads, $added cluster buffers"
