source [file join [file dirname [info script]] load.tcl]
read_stage pdn
read_mode func

# Standard cells fill about 40% of the free core, so a density of 0.6 leaves the channels and the macro edges some room.
global_placement -density 0.60 -timing_driven -routability_driven -skip_io -pad_left 1 -pad_right 1

write_db $build/global_place.odb
