source [file join [file dirname [info script]] load.tcl]
set mode $::env(MODE)
read_stage detail
read_mode $mode
estimate_parasitics -placement

set reports $build/reports
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/timing_${mode}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/timing_${mode}_hold.rpt
report_worst_slack -max -digits 1 > $reports/timing_${mode}_summary.rpt
report_worst_slack -min -digits 1 >> $reports/timing_${mode}_summary.rpt
report_tns -digits 1 >> $reports/timing_${mode}_summary.rpt
report_wns -digits 1 >> $reports/timing_${mode}_summary.rpt
check_setup -verbose > $reports/timing_${mode}_check_setup.rpt
puts [format "timing %s: setup %.1f ps, hold %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
