source [file join [file dirname [info script]] load.tcl]
read_stage stitch
read_mode func
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

global_connect
report_design_area
write_db $build/repair.odb
