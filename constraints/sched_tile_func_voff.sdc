# Tile constraints, vector domain off

# Time a tile alike in both functional modes, because the switched rail and its clamps lie in the top
source [file join [file dirname [info script]] sched_tile_func.sdc]
