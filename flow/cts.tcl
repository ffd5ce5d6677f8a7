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

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name"
    }
    return $found
}

# sinks of core_clk
# Each register gate drives one branch, and the registers on the ungated clock form the free branch. A gate that
# drives a macro's clock pin is that macro's tap: it is never cloned, and stands beside the pin on an early net.
set root_net [$block findNet core_clk]
set gates {}
set macro_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set macro_pin {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set macro_pin $load
        }
    }
    if {[llength $macro_pin]} {
        dict set macro_gates $macro_pin $inst
    } else {
        lappend gates $inst
    }
}
set macro_pins [dict keys $macro_gates]
set sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        error "macro [$inst getName] is clocked without its gate"
    } elseif {$inst ni $gates && $inst ni [dict values $macro_gates]} {
        dict lappend sinks free $iterm
    }
}

# A unit gate at the top keeps its unit's name as its branch. A gate inside a unit is named by its path.
proc branch_name {gate} {
    set name [regsub {/u_cell$} [$gate getName] ""]
    if {[regexp {^u_([a-z_]+)_clkgate$} $name -> unit]} {
        return $unit
    }
    return [regsub -all {[^A-Za-z0-9_]+} [regsub {^u_} $name ""] _]
}

foreach gate $gates {
    set branch [branch_name $gate]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend sinks $branch $iterm
        }
    }
}

# leaf clusters
# Each branch is cut by location into clusters of at most 16 registers and 20 um of half perimeter, by halving the longer
# side until each part is small enough. A cluster cut by count alone could take in a stray register 60 um away.
proc split_sinks {items size} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $width + $height <= 20 * $::dbu} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] [split_sinks [lrange $sorted $half end] $size]]
}

proc clusters {iterms size} {
    set items {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $iterm $x $y]
    }
    return [split_sinks $items $size]
}

proc centroid {cluster} {
    set xs [lmap item $cluster {lindex $item 1}]
    set ys [lmap item $cluster {lindex $item 2}]
    return [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

# trunk
# Net names differ from the names of the cells that drive them, since Verilog keeps both in one scope.
# The trunk runs along the south edge from the corner pin, then north to the centroid of the sinks, with a buffer every 50 um.
set x_sum 0.0
set y_sum 0.0
set count 0
dict for {branch iterms} $sinks {
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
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
set stages [expr {int(ceil($length / (50.0 * $dbu)))}]
set step [expr {double($length) / $stages}]

foreach iterm [$root_net getITerms] {
    $iterm disconnect
}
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
    set buffer [odb::dbInst_create $block [master BUFx16f_ASAP7_75t_SL] $name]
    place_inst -name $name -location [list [microns $x] [microns $y]] -status PLACED
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block [expr {$stage == $stages ? "core_clk_root" : "core_clk_trunk_net_$stage"}]]
    [$buffer findITerm Y] connect $driver_net
    $driver_net setSigType CLOCK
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

# gate clones
# Each unit gate is cloned once for every leaf cluster of its branch, so that the gates stand at the leaves of one balanced
# tree. A single gate high in the tree left its branch 30 to 55 ps off the others and the tree 80 ps deeper.
set leaf_nets {}
set clone_count 0
foreach gate $gates {
    set branch [branch_name $gate]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set old_net [[$gate findITerm GCLK] getNet]
    set index 0
    foreach cluster [clusters [dict get $sinks $branch] 16] {
        incr index
        set name [expr {[regexp {^u_[a-z_]+_clkgate/u_cell$} [$gate getName]] ? "[$gate getName]_$index" : "${branch}_clkgate_$index"}]
        set clone [odb::dbInst_create $block [master ICGx2_ASAP7_75t_SL] $name]
        place_inst -name $name -location [centroid $cluster] -status PLACED
        [$clone findITerm CLK] connect $driver_net
        [$clone findITerm ENA] connect $enable
        [$clone findITerm SE] connect $test_enable
        set net [odb::dbNet_create $block u_${branch}_gated_clk_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach item $cluster {
            [lindex $item 0] connect $net
        }
        lappend leaf_nets [$net getName]
    }
    incr clone_count $index
    puts [format "gate %s: %d registers, %d clones" $branch [llength [dict get $sinks $branch]] $index]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $old_net
}

# free clusters
# The ungated registers get a buffer for each cluster in place of a gate, so that they stand at the same depth.
set index 0
foreach cluster [clusters [dict get $sinks free] 16] {
    incr index
    set name core_clk_free_$index
    set buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_SL] $name]
    place_inst -name $name -location [centroid $cluster] -status PLACED
    [$buffer findITerm A] connect $driver_net
    set net [odb::dbNet_create $block core_clk_free_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
        [lindex $item 0] connect $net
    }
    lappend leaf_nets [$net getName]
}
puts [format "leaves: %d gate clones, %d free buffers, %d registers" $clone_count $index $count]

# leaf drivers
# Every group of up to three leaves gets a buffer of its own, a group of one included, so that all leaves stand at
# one depth. The tree builder's own sink clustering hung a leaf that fitted no group straight on the last H-tree
# buffer, a level above the rest.
set leaf_inputs [lmap iterm [$driver_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set index 0
foreach cluster [clusters $leaf_inputs 3] {
    incr index
    set name core_clk_leaf_$index
    set buffer [odb::dbInst_create $block [master BUFx8_ASAP7_75t_SL] $name]
    place_inst -name $name -location [centroid $cluster] -status PLACED
    set net [odb::dbNet_create $block core_clk_leaf_net_$index]
    $net setSigType CLOCK
    foreach item $cluster {
        [lindex $item 0] connect $net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
}
puts [format "leaf drivers: %d for %d leaves" $index [llength $leaf_inputs]]

# The clones and buffers are legalised before the tree is built on them.
detailed_placement

# tree
clock_tree_synthesis -clk_nets [list core_clk_root fab_clk] \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slow corner is named default when it is the only one.
proc slow_time {corners} {
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
    return [sta::time_sta_ui [dict get $corners $corner]]
}

proc arrival {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals core_clk]} {
        return 1e9
    }
    return [slow_time [dict get $arrivals core_clk]]
}

# mean register arrival at the slow corner, from a sample of 400 registers
proc register_mean {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set pins {}
    dict for {branch iterms} $::sinks {
        lappend pins {*}$iterms
    }
    set interval [expr {max(1, [llength $pins] / 400)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $interval} {
        set time [arrival [[lindex $pins $index] getName]]
        if {$time > -1e6 && $time < 1e6} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {!$count} {
        error "no sampled register has a clock arrival"
    }
    return [expr {$sum / $count}]
}

# macro taps
# The macros need 50 ps of hold on every input, so each one gets its own buffer beside its clock pin. The buffer is first fed
# from a leaf-level net, and then moved to the net whose arrival puts the macro 50 ps ahead of the mean register arrival,
# once the delay of the buffer and its wire is known.
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $net [$inst getName]/Y $x $y]
}

proc pick {iterm target} {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach candidate $::candidates {
        lassign $candidate net pin x y
        set time [arrival $pin]
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set score [expr {abs($time - $target) + 0.3 * $distance}]
        if {![llength $best] || $score < [lindex $best 0]} {
            set best [list $score $net $pin $time $distance]
        }
    }
    return [lrange $best 1 end]
}

# Each macro's gate is its tap, an ICGx2 beside the clock pin.
set mean [register_mean]
foreach iterm $macro_pins {
    lassign [pick $iterm [expr {$mean - 70.0}]] net pin time distance
    set gate [dict get $macro_gates $iterm]
    $gate swapMaster [master ICGx2_ASAP7_75t_SL]
    set box [$iterm getBBox]
    place_inst -name [$gate getName] -location [list [expr {[microns [$box xMax]] + 2.0}] [microns [$box yMin]]] -status PLACED
    [$gate findITerm CLK] connect $net
    dict set taps $iterm [list $gate $pin]
}
detailed_placement

# A tap's own delay depends on the wire from its tree net, so each pick is measured where it stands and made
# again, up to three times, until the macro is 35 to 65 ps ahead.
dict for {iterm tap} $taps {
    lassign $tap gate source
    for {set round 0} {$round < 3} {incr round} {
        set mean [register_mean]
        set ahead [expr {$mean - [arrival [$iterm getName]]}]
        if {$round > 0 && $ahead >= 35.0 && $ahead <= 65.0} break
        set delay [expr {[arrival [$iterm getName]] - [arrival $source]}]
        lassign [pick $iterm [expr {$mean - 50.0 - $delay}]] net source time distance
        [$gate findITerm CLK] connect $net
        puts [format "macro tap %s: %s at %.1f ps, %.1f um away, tap delay %.1f ps" [[$iterm getInst] getName] [$net getName] $time $distance $delay]
    }
}

# The macros need 50 ps of hold on every input, which an early clock of about 50 ps gives them.
set mean [register_mean]
foreach iterm $macro_pins {
    set ahead [expr {$mean - [arrival [$iterm getName]]}]
    puts [format "macro %s: clock %.1f ps ahead of the mean register arrival %.1f ps" [[$iterm getInst] getName] $ahead $mean]
    if {$ahead < 30.0} {
        error [format "macro %s is clocked only %.1f ps ahead of its registers" [[$iterm getInst] getName] $ahead]
    }
}

# setup repair against the built tree
# The port budgets count from the mean register arrival, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
# The setup margin is the worst amount by which this stage's placement estimate read a path better than sign-off
# did, 8.7 ps over run 11's 20 worst endpoints.
repair_timing -setup -repair_tns 100 -setup_margin 10

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns -digits 1
puts [format "timing: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_design_area
write_db $build/cts.odb
