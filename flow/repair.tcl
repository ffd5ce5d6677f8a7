source [file join [file dirname [info script]] load.tcl]
read_stage stitch
read_mode func
estimate_parasitics -placement

buffer_ports -inputs -outputs

# electrical repair
# Run 08 buffered a 128-load enable net of the control unit with a single BUFx24 across a 4 x 5 um cluster of gates.
# Placement parasitics gave 100 ps of slew at its far pins, extraction at sign-off 366 ps against the 320 ps limit.
# A fanout limit of 32, for repair only, splits such nets into local buffer trees, and a slew margin of 10% leaves
# room for the change from estimate to extraction.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100

global_connect
report_design_area
write_db $build/repair.odb
