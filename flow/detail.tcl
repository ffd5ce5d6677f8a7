source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_stage repair
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

report_design_area
write_db $build/detail.odb
