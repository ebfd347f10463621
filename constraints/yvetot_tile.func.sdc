set tile_mode func
source [file join [file dirname [file normalize [info script]]] yvetot_tile.sdc]
