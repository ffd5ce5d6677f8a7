set stage $::env(STAGE)
set signoff_dir $::env(SIGNOFF_DIR)
set out $::env(OUT)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]

# Each stage is timed as its own script times it after its repair. Hold is read at the fast corner, so every stage
# loads both corners. The tree stage itself loads the slow corner alone, and the hold stage starts from its database
# with both.
if {![dict exists {tree cts hold hold route route eco eco} $stage]} {
    error "correlation: STAGE must be tree, hold, route or eco, not '$stage'"
}
set database [dict get {tree cts hold hold route route eco eco} $stage]
set ::env(CORNERS) "slow fast"
foreach file [list $::env(BUILD_DIR)/$database.odb $signoff_dir/timing/func/SS/sta.tsv $signoff_dir/timing/func/FF/sta.tsv] {
    if {![file isfile $file]} {
        error "correlation: no $file"
    }
}
if {$stage eq "eco" && ![file isfile $::env(BUILD_DIR)/eco.spef]} {
    error "correlation: no $::env(BUILD_DIR)/eco.spef"
}

# sign-off endpoints
# sta.tsv has a row for each endpoint and path group: slack, max or min, check, output flag, slack in ns, endpoint,
# startpoint. An endpoint keeps its worst row. With ports set, only rows that start at an input port count, since
# the port paths have their own budget and margin.
proc worst_endpoints {file delay count {ports 0}} {
    set channel [open $file]
    set worst {}
    while {[gets $channel line] >= 0} {
        if {![string match "slack\t$delay\t*" $line]} continue
        lassign [split $line \t] -> -> check output slack endpoint startpoint
        if {![string is double -strict $slack] || $endpoint eq ""} {
            error "correlation: unreadable row in $file: $line"
        }
        if {$ports && [string first / $startpoint] >= 0} continue
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack $startpoint]
        }
    }
    close $channel
    if {[dict size $worst] < $count} {
        error "correlation: $file has [dict size $worst] $delay endpoints, fewer than $count"
    }
    set rows {}
    dict for {endpoint item} $worst {
        lappend rows [list $endpoint {*}$item]
    }
    return [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
}
set endpoints [list \
    setup max slow [worst_endpoints $signoff_dir/timing/func/SS/sta.tsv max $count] \
    hold min fast [worst_endpoints $signoff_dir/timing/func/FF/sta.tsv min $count] \
    port_hold min fast [worst_endpoints $signoff_dir/timing/func/FF/sta.tsv min $count 1]]

# the stage's database and parasitics
source $::env(MUG_ROOT)/flow/load.tcl
read_stage $database
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
switch $stage {
    tree - hold {
        estimate_parasitics -placement
    }
    route {
        estimate_parasitics -global_routing
    }
    eco {
        foreach corner $corners {
            read_spef -corner $corner $build/eco.spef
        }
    }
}
foreach corner $corners {
    puts [format "correlation: %s stage at %s, setup %.1f ps, hold %.1f ps" $stage $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# slack at each endpoint, with its path
set table [open $out w]
set report $out.rpt
file delete $report
puts $table [join {check endpoint startpoint signoff_ps stage_ps stage_startpoint} \t]
foreach {check delay corner rows} $endpoints {
    foreach row $rows {
        lassign $row endpoint signoff startpoint
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL"} {
            error "correlation: $stage stage has no endpoint $endpoint"
        }
        set from {}
        if {$check eq "port_hold"} {
            set from [list -from [get_ports $startpoint]]
        }
        set ends [find_timing_paths {*}$from -to $pin -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "correlation: $stage stage times no $check path to $endpoint"
        }
        set worst [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0]
        set slack [sta::time_sta_ui [$worst slack]]
        set start [get_full_name [lindex [[$worst path] pins] end]]
        puts $table [join [list $check $endpoint $startpoint [format %.1f [expr {$signoff * 1000.0}]] [format %.1f $slack] $start] \t]
        report_checks {*}$from -to $pin -path_delay $delay -corner $corner -group_path_count 1 \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $report
    }
}
close $table
puts "correlation: $out"
