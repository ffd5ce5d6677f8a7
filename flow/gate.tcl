source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
set mode $::env(MODE)
read_stage stitch
read_mode $mode

check_macros
check_supplies global
check_endpoints $build/reports/check_setup_$mode.txt
