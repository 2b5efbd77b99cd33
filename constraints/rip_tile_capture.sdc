# a tile sees capture as functional mode, with the core clock through its pair's gate and the scan enable low
source [file join [file dirname [info script]] rip_tile_func.sdc]
