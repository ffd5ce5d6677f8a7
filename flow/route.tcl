source [file join [file dirname [info script]] load.tcl]
read_stage hold
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# layer capacity
# Nearly every pin is reached from M2 and M3, so the detailed router gets more of their tracks in reserve. The upper
# layers keep the platform's quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

pin_access

# global route
# On overflow the router stops with an error. The congested database is kept for the congestion picture.
set start [clock seconds]
set report $build/reports/global_route.rpt
set command [list global_route -congestion_report_file $build/reports/congestion.rpt -verbose]
if {[catch {tee -file $report $command} message]} {
    write_db $build/route-failed.odb
    error "global route: $message (congested gcells in $build/reports/congestion.rpt)"
}
set channel [open $report]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)$} [read $channel]]
close $channel
if {![llength $totals]} {
    error "global route: no congestion total in $report"
}
set overflow [lindex $totals end]
if {$overflow} {
    write_db $build/route-failed.odb
    error "global route: overflow $overflow"
}
puts "global route: [expr {[clock seconds] - $start}] s, overflow $overflow"
report_wire_length -global_route -summary

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts [format "timing %s: setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max {*}$which] [sta::worst_slack -min {*}$which]]
}

# repair on global-route parasitics
# Setup at the slow corner and hold at both are repaired again on the routed estimate, and the cells that moved are
# routed again. The detailed router does not change timing much after this. The fanout limit and slew margin are
# those of the repair stage (flow/repair.tcl).
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The nets that repair_design makes when it splits a net by fanout are not globally routed while it runs. On run 09
# the scan enable of the inversion unit's clock-gate clones, split into 32-load nets each driven by a BUFx2, was left
# at 306 to 342 ps of slew on placement parasitics and 357 ps extracted. A second pass, once the new nets have
# global routes, repairs them.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
# Margins over run 11's 20 worst endpoints: global-route parasitics read setup up to 2.3 ps and register-path hold up
# to 7.9 ps better than sign-off. Input nets read up to 12.2 ps better for hold, and the ECO stage repairs those on
# the extraction.
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 10 -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
foreach corner $corners {
    set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts [format "timing %s after repair: setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max {*}$which] [sta::worst_slack -min {*}$which]]
}
report_tns -digits 1
tee -quiet -variable slew_report {report_check_types -max_slew -max_capacitance -violators}
puts "electrical: [regexp -all -line {\(VIOLATED\)$} $slew_report] pins over the slew or capacitance limit on global-route parasitics"

# antennas
repair_antennas -iterations 5
check_placement -verbose
puts "antennas: [check_antennas -report_file $build/reports/route_antennas.rpt] violations after repair"

write_db $build/route.odb
