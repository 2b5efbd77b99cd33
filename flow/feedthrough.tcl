# a port-to-port net gets one buffer halfway so that every port meets a cell
# the timer has no net object for such a net, so the buffer is made in the database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set feedthroughs {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 2} {
    lappend feedthroughs $net
  }
}

set count 0
foreach net $feedthroughs {
  set xs {}
  set ys {}
  set output NULL
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
    if {[$bterm getIoType] eq "OUTPUT"} {
      set output $bterm
    }
  }
  if {$output eq "NULL"} {
    utl::error FLW 862 "feedthrough [$net getName] has no output port"
  }
  set buffer [odb::dbInst_create $block $buffer_master feedthrough_$count]
  $buffer setLocation [expr {int(([lindex $xs 0] + [lindex $xs 1]) / 2)}] [expr {int(([lindex $ys 0] + [lindex $ys 1]) / 2)}]
  $buffer setPlacementStatus PLACED
  set driven [odb::dbNet_create $block feedthrough_net_$count]
  $output disconnect
  $output connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  incr count
}
global_connect
utl::info FLW 861 "$count feedthrough buffers"
