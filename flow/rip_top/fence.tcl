# the top logic is fenced between u_tile3 and u_tile4 for global placement, because left free
# it spread under the tiles and missed setup by 1.5 ns (run top-9)
# the centre bands stay outside the region so that the exchange port buffers sit at their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_low [expr {double([[[$block findInst u_tile3] getBBox] xMax]) / $dbu}]
set centre_high [expr {double([[[$block findInst u_tile4] getBBox] xMin]) / $dbu}]
set tile_low [expr {double([[[$block findInst u_tile3] getBBox] yMin]) / $dbu}]
set tile_high [expr {double([[[$block findInst u_tile3] getBBox] yMax]) / $dbu}]

set fence_halo 1.08
set region [odb::dbRegion_create $block centre]
odb::dbBox_create $region \
  [expr {round(($centre_low + $fence_halo) * $dbu)}] [expr {round($tile_low * $dbu)}] \
  [expr {round(($centre_high - $fence_halo) * $dbu)}] [expr {round($tile_high * $dbu)}]
set group [odb::dbGroup_create $region centre]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 836 [format "centre region %.2f to %.2f um by %.2f to %.2f um holds %d cells" \
  [expr {$centre_low + $fence_halo}] [expr {$centre_high - $fence_halo}] $tile_low $tile_high $members]
