# split distant tie loads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE*_ASAP7_* $master]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} continue
  lassign [$inst getLocation] tie_x tie_y
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($load_x - $tie_x) + abs($load_y - $tie_y) <= 20 * $dbu} continue
    set name tie_split_$split
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $net
    [$tie findITerm [[$output getMTerm] getName]] connect $net
    $tie setLocation $load_x $load_y
    $tie setPlacementStatus PLACED
    incr split
  }
}
global_connect
utl::info FLW 886 "$split tie cells added beside their loads"
