source [file join [file dirname [info script]] load.tcl]
read_stage detail
read_mode func

# The platform's clock wire is about two and a half times as resistive as M5, where the tree is routed.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# branches of core_clk
# Each unit's gate drives one branch, and the registers on the ungated clock form the free branch. The macros leave the clock until the tree stands.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set root_net [$block findNet core_clk]
set sinks {}
set macro_pins {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [$iterm getName]
    } elseif {$inst ni $gates} {
        dict lappend sinks free [$iterm getName]
    }
}
foreach gate $gates {
    set branch [string map {u_ "" _clkgate/u_cell ""} [$gate getName]]
    dict set heads $branch [$gate getName]/CLK
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend sinks $branch [$iterm getName]
        }
    }
}

# trunk
# The trunk runs along the south edge from the corner pin, then north to the centroid of the sinks, with a buffer every 65 um.
set x_sum 0.0
set y_sum 0.0
set count 0
dict for {branch pins} $sinks {
    foreach pin $pins {
        lassign [[[$block findITerm $pin] getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
    }
}
set root_x [expr {round($x_sum / $count)}]
set root_y [expr {round($y_sum / $count)}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set stages [expr {int(ceil($length / (65.0 * $dbu)))}]
set step [expr {double($length) / $stages}]

foreach pin_name [concat $macro_pins [dict get $sinks free] [dict values $heads]] {
    [$block findITerm $pin_name] disconnect
}
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set driver_net $root_net
set trunk_nets [list core_clk]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$stage == 1 ? 4.0 * $dbu : ($stage - 1) * $step}]
    if {$distance <= abs($root_x - $pin_x)} {
        set x [expr {$pin_x + ($root_x > $pin_x ? $distance : -$distance)}]
        set y [expr {$pin_y + 2 * $dbu}]
    } else {
        set x $root_x
        set y [expr {$pin_y + $distance - abs($root_x - $pin_x)}]
    }
    if {$stage == $stages} {
        set x $root_x
        set y $root_y
    }
    set name core_clk_trunk_$stage
    set buffer [odb::dbInst_create $block $buffer_master $name]
    place_inst -name $name -location [list [microns $x] [microns $y]] -status PLACED
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block [expr {$stage == $stages ? "core_clk_root" : "core_clk_trunk_$stage"}]]
    [$buffer findITerm Y] connect $driver_net
    lappend trunk_nets [$driver_net getName]
}
puts [format "trunk: %d buffers over %.1f um from the corner pin to (%.1f, %.1f)" $stages [microns $length] [microns $root_x] [microns $root_y]]

# double width and spacing on M6 and M7
set ndr_width {}
set ndr_spacing {}
foreach layer {M6 M7} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend ndr_width $layer [expr {2 * [microns [$tech_layer getWidth]]}]
    lappend ndr_spacing $layer [expr {2 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# gates and the free branch
proc centroid {pins} {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
        lassign [[[$::block findITerm $pin] getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    return [list [microns [expr {$x_sum / [llength $pins]}]] [microns [expr {$y_sum / [llength $pins]}]]]
}

# With the gates at the root, the western units' branches ran out and back over the whole trunk. Each gate stands at the
# centroid of its own registers instead. It drives a whole branch, so the unit gate of the RTL is replaced by a stronger SLVT one.
foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    set branch [string map {u_ "" _clkgate/u_cell ""} [$gate getName]]
    place_inst -name [$gate getName] -location [centroid [dict get $sinks $branch]] -status PLACED
    [$gate findITerm CLK] connect $driver_net
}
set free_head [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] core_clk_free_head]
place_inst -name core_clk_free_head -location [centroid [dict get $sinks free]] -status PLACED
[$free_head findITerm A] connect $driver_net
set free_net [odb::dbNet_create $block core_clk_free]
[$free_head findITerm Y] connect $free_net
foreach pin_name [dict get $sinks free] {
    [$block findITerm $pin_name] connect $free_net
}
dict set heads free core_clk_free_head/A

# tree
# With LVT buffers the latest branch came to about 420 ps from the corner pin, so the trunk and the tree use SLVT.
set branch_nets [list core_clk_free]
foreach gate $gates {
    lappend branch_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [concat $branch_nets fab_clk] \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slow corner is named default when it is the only one.
proc slow_time {corners} {
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
    return [sta::time_sta_ui [dict get $corners $corner]]
}

# branch latency at the slow corner, from a sample of at most 300 registers
proc latency {pins} {
    set interval [expr {max(1, [llength $pins] / 300)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $interval} {
        set vertex [lindex [[sta::find_pin [lindex $pins $index]] vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            set time [slow_time $corners]
            if {$time > -1e6 && $time < 1e6} {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
    }
    if {!$count} {
        error "no sampled register of [lindex $pins 0] has a clock arrival"
    }
    return [expr {$sum / $count}]
}

# padding
# The tree builder balances each branch alone, so each branch is padded at its head with buffers up to the latest one.
# The target stays fixed, since a padded branch that overshoots would otherwise pull every other branch after it.
# A full timing update follows every round, because the arrivals at the clock pins are only searched then.
proc measure {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ::latest 0.0
    dict for {branch pins} $::sinks {
        dict set ::latencies $branch [latency $pins]
        set ::latest [expr {max($::latest, [dict get $::latencies $branch])}]
    }
}

proc pad {branch count} {
    for {set index 0} {$index < $count} {incr index} {
        set head [dict get $::heads $branch]
        dict incr ::pads $branch
        set name core_clk_pad_${branch}_[dict get $::pads $branch]
        lassign [[[$::block findITerm $head] getInst] getLocation] x y
        insert_buffer -load_pins [list $head] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [microns $x] [microns [expr {$y + 1080}]]] -buffer_name $name -net_name ${name}_net
        set buffer [[[[$::block findITerm $head] getNet] getFirstOutput] getInst]
        dict set ::heads $branch [$buffer getName]/A
    }
}

set pads {}
measure
set start $latencies
set target $latest
dict for {branch pins} $sinks {
    dict set pads $branch 0
    dict set steps $branch 20.0
    puts [format "branch %s: %d registers, latency %.1f ps" $branch [llength $pins] [dict get $latencies $branch]]
}
for {set round 0} {$round < 6} {incr round} {
    set padded {}
    set before $latencies
    dict for {branch step} $steps {
        if {$target - [dict get $latencies $branch] > 0.5 * $step} {
            pad $branch 1
            lappend padded $branch
        }
    }
    if {![llength $padded]} break
    measure
    foreach branch $padded {
        dict set steps $branch [expr {max(5.0, [dict get $latencies $branch] - [dict get $before $branch])}]
    }
}
set padding_count 0
dict for {branch pins} $sinks {
    incr padding_count [dict get $pads $branch]
    puts [format "padding %s: %d buffers, latency %.1f to %.1f ps" $branch [dict get $pads $branch] [dict get $start $branch] [dict get $latencies $branch]]
}
puts "padding: $padding_count buffers"

# macro taps
# The macros need 50 ps of hold on every input, so each one is clocked from the free branch's buffer nearest 50 ps ahead of the mean register arrival.
set mean 0.0
set count 0
dict for {branch pins} $sinks {
    set mean [expr {$mean + [dict get $latencies $branch] * [llength $pins]}]
    incr count [llength $pins]
}
set mean [expr {$mean / $count}]
set target [expr {$mean - 50.0}]
set candidates {}
set queue [list core_clk_free]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend queue [$output getName]
        set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise]
        set time [slow_time [dict get $arrival core_clk]]
        lassign [$inst getLocation] x y
        lappend candidates [list [$output getName] $time $x $y]
    }
}
foreach pin_name $macro_pins {
    lassign [[[$block findITerm $pin_name] getInst] getLocation] macro_x macro_y
    set best {}
    foreach candidate $candidates {
        lassign $candidate net time x y
        set distance [microns [expr {abs($x - $macro_x) + abs($y - $macro_y)}]]
        set score [expr {abs($time - $target) + 0.2 * $distance}]
        if {![llength $best] || $score < [lindex $best 0]} {
            set best [list $score $net $time $distance]
        }
    }
    lassign $best score net time distance
    [$block findITerm $pin_name] connect [$block findNet $net]
    puts [format "macro tap %s: %s at %.1f ps, %.1f um away" $pin_name $net $time $distance]
}
puts [format "macros: %d taps aimed at %.1f ps, 50 ps ahead of the mean register arrival" [llength $macro_pins] $target]

# timing repair against the built tree
# The port budgets count from the mean register arrival, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 4

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts [format "timing: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_design_area
write_db $build/cts.odb
