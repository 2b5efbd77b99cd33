read_db $::env(CASE_DB)
set tile [[ord::get_db_block] findInst u_tile0]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x - 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
write_db $::env(CASE_OUT)
