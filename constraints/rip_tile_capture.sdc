# a tile sees capture as functional mode (core clock through the pair gate, scan enable low)
source [file join [file dirname [info script]] rip_tile_func.sdc]
