# a tile sees capture as functional mode (core clock through the pair gate), except that scan
# enable is not held: it falls one core period before the first capture pulse and is timed
set scan_enable_falls 1
source [file join [file dirname [info script]] rip_tile_func.sdc]
