set tile_mode shift
source [file join [file dirname [file normalize [info script]]] yvetot_tile.sdc]
