# Buffers that legalisation put far off their course.
# The rows beside the tiles are only the north and south bands, and the legaliser weighs a move of
# one row (0.27 um) like a move of one site (0.054 um), so a buffer that repair places over a tile
# beside a full stretch of the south band lands in the north band, 85 um away: the last buffer of
# test_shift_phase (wire8833) stood at (33.7, 91.8) um between its driver at (68.5, 5.7) and its
# west-edge port at (0, 10.8), which cost 80.6 ps of wire and 243 ps of slew at the port (run
# top-18). mend_detours takes out each plain buffer that drives one load and whose way from its
# driver through it to that load is more than `limit` um longer than the direct way, as long as
# the direct way is at most `span` um, and joins its load to its driver. It returns the names of
# the nets that it changed, so that a routed database can route them again.

proc detour_point {object} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
    if {!$found} { return "" }
  } else {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      set box [[$object getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc detour_distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# the driver (an output iterm or an input bterm) and the loads of a net
proc detour_ends {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm } else { lappend loads $bterm }
  }
  return [list $drivers $loads]
}

proc detour_candidates {limit span} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(SL|L|R)$} $master]} continue
    # hold buffers are out of their way on purpose
    if {[string match hold* [$inst getName]]} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    if {[$in_net getSigType] ne "SIGNAL" || [$out_net getSigType] ne "SIGNAL"} continue
    if {[$in_net isSpecial] || [$out_net isSpecial] || [$in_net isDoNotTouch] || [$out_net isDoNotTouch]} continue
    lassign [detour_ends $in_net] drivers -
    lassign [detour_ends $out_net] - loads
    if {[llength $drivers] != 1 || [llength $loads] != 1} continue
    set driver [lindex $drivers 0]
    set load [lindex $loads 0]
    # a buffer between two ports stays, and so does one beside a cell that may not be touched
    if {[string match *dbBTerm* $driver] && [string match *dbBTerm* $load]} continue
    if {![string match *dbBTerm* $driver] && [[$driver getInst] isDoNotTouch]} continue
    if {![string match *dbBTerm* $load] && [[$load getInst] isDoNotTouch]} continue
    set from [detour_point $driver]
    set to [detour_point $load]
    set via [detour_point $input]
    if {$from eq "" || $to eq "" || $via eq ""} continue
    set direct [detour_distance $from $to]
    set extra [expr {[detour_distance $from $via] + [detour_distance $via $to] - $direct}]
    if {$extra <= $limit} continue
    # the clock trees' buffers stay, which the timer knows even where odb calls their nets signal
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/A]
    if {$pin eq "" || [sta::is_clock $pin]} continue
    if {$direct > $span} {
      utl::warn FLW 910 [format "%s: %.0f um out of its way, but its driver and load lie %.0f um apart, so it stays" \
        [$inst getName] $extra $direct]
      continue
    }
    lappend found [list $inst $driver $load $extra $direct]
  }
  return $found
}

# Candidates are found in passes. Within a pass only buffers whose nets no earlier removal of that
# pass touched are taken out, since two buffers in a row share a net (wire8812 and its neighbour
# at global route of the first try of this routine), and the next pass finds the rest again.
proc mend_detours {limit span} {
  set changed {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    set found [detour_candidates $limit $span]
    if {[llength $found] == 0} break
    set touched {}
    foreach item $found {
      lassign $item inst driver load extra direct
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {[dict exists $touched [$in_net getId]] || [dict exists $touched [$out_net getId]]} continue
      # every net on the driver's and the load's cells counts as touched
      foreach net [list $in_net $out_net] {
        dict set touched [$net getId] 1
      }
      set name [$inst getName]
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      # the net that keeps the other pins survives; a port keeps its own net
      set in_only [expr {[llength [$in_net getITerms]] + [llength [$in_net getBTerms]] == 1}]
      if {$in_only && ![string match *dbBTerm* $driver]} {
        $driver disconnect
        $driver connect $out_net
        odb::dbNet_destroy $in_net
        set kept $out_net
      } else {
        $load disconnect
        $load connect $in_net
        odb::dbNet_destroy $out_net
        set kept $in_net
      }
      odb::dbInst_destroy $inst
      dict set touched [$kept getId] 1
      # the driver now drives the whole way, so a small buffer there becomes a BUFx4
      if {![string match *dbBTerm* $driver]} {
        set owner [$driver getInst]
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(SL|L|R)$} [[$owner getMaster] getName] -> size flavour] && $size < 4} {
          replace_cell [$owner getName] BUFx4_ASAP7_75t_$flavour
        }
      }
      set changed [lsearch -all -inline -not -exact $changed [$kept getName]]
      lappend changed [$kept getName]
      utl::info FLW 911 [format "%s taken out: %.0f um out of its way, its driver and load %.0f um apart on %s" \
        $name $extra $direct [$kept getName]]
    }
  }
  # a net that a later removal destroyed is no longer there
  set block [ord::get_db_block]
  set changed [lmap name $changed {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
  utl::info FLW 912 "[llength $changed] nets changed by taking out buffers out of their way"
  return $changed
}
