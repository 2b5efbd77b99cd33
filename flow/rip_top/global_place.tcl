source [file join [file dirname [info script]] .. .. scripts scan_stitch.tcl]

# the centre region is removed after global placement, because the legaliser would keep later
# buffers, which join no group, out of it and away from the logic that they serve
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
