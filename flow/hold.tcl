source [file join [file dirname [info script]] load.tcl]
read_stage cts
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1

# hold at both corners
# The hold margin covers the change from placement parasitics to extraction on register paths: on run 11's 20 worst
# endpoints this stage read hold up to 9.6 ps better than sign-off. Long input nets read slower here than extracted
# (scan_in[12], 37 ps), which only hides hold, and the route and ECO stages repair those. The setup margin keeps
# the tree stage's margin.
repair_timing -hold -hold_margin 15 -setup_margin 10

detailed_placement
check_placement -verbose
global_connect
write_db $build/hold.odb

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "timing: setup %.1f ps, hold %.1f ps, worst of both corners" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area
