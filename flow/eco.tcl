source [file join [file dirname [info script]] load.tcl]
read_stage droute
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# scan chain ends
# The stitch stage keeps every chain end off a synchronizer's first stage, and nothing later edits a chain. A chain
# that ends on one stops the build here, before any repair.
source [file join [file dirname [info script]] chain_ends.tcl]
check_chain_ends $block

# margins over the stage's own extraction
# On run 11 this extraction read hold within 0.4 ps of sign-off on the 20 worst endpoints, and setup 6.8 ps better,
# all of it at clock-gate enables timed from a flow-only clock that is gone since. The setup margin covers that
# difference, and the hold margin leaves 10 ps at FF for the SoC's own timing of the block.
set setup_margin 8.0
set hold_margin 10.0

# extracted parasitics of the routed database, from flow/extract.tcl; the corners differ only in their libraries
foreach corner $corners {
    read_spef -corner $corner $build/droute.spef
}
set slow [lindex $corners 0]
set fast [lindex $corners end]

proc slew_violations {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc figures {when} {
    puts [format "eco: %s, setup %.1f ps at %s, hold %.1f ps at %s, %d pins over the slew limit" $when \
        [sta::worst_slack -max -corner $::slow] $::slow [sta::worst_slack -min -corner $::fast] $::fast [slew_violations]]
}
figures before

# cells and their nets before the edits
# A cell is kept by its footprint, the cell name without its threshold voltage. The kit's L, R and SL views of a cell
# have the same pins, so a swap to another voltage moves no pin and leaves the wires in place.
proc snapshot {} {
    set state {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
        dict set state [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient] $nets $master]
    }
    return $state
}

# global routing layers, as in the route stage
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

set channel [open $build/reports/droute_violations]
set violations [string trim [read $channel]]
close $channel

# one round of repair, legalization, routing and extraction
proc eco_round {round} {
    global block build corners slow fast setup_margin hold_margin violations
    set before [snapshot]

    # incremental global route
    # The global router of a session that reads a routed database holds no routes until it is asked for them, and
    # repair_timing on a routed database builds each buffer tree along the net's global route. Without the route
    # stage's guides loaded, a tree reaches only the loads in the driver's own gcell, which stopped run 07 with
    # RSZ-0074. grt::have_routes loads them, after the incremental route is opened.
    global_route -start_incremental
    if {![grt::have_routes]} {
        error "eco: the routed database holds no global route guides"
    }

    # repair
    # Slew and capacitance on the extraction, then setup at the slow corner and hold at both. repair_timing takes the
    # SLVT twin of a cell as one of its moves.
    set_max_fanout 32 [current_design]
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

    # legalization of new and resized cells
    # Every other cell is locked, so that its pins and wires stay where they are.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $footprint} {
            lappend changed $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # nets whose pins changed or moved
    # Every net of a new, removed, resized or moved cell is routed again. Of a cell that stayed, only the nets that one
    # of its pins left or joined are.
    set after [snapshot]
    set touched {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {{} {} {} {}}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {{} {} {} {}}}]
        if {[lrange $old 0 2] ne [lrange $new 0 2]} {
            foreach {pin net} [concat [lindex $old 3] [lindex $new 3]] {
                dict set touched $net 1
            }
            continue
        }
        set old_nets [lindex $old 3]
        set new_nets [lindex $new 3]
        foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
            set from [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
            set to [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
            if {$from ne $to} {
                foreach net [list $from $to] {
                    if {$net ne ""} {
                        dict set touched $net 1
                    }
                }
            }
        }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    puts "eco: round $round, [llength $changed] cells new or resized, [llength $locked] locked, $rerouted nets to route again"
    if {!$rerouted && !$violations} {
        return 0
    }

    # detailed route
    # An ECO route can stop with DRT-1231 on a pin of a net that was not touched. That net's wires are taken up too
    # and the route is run again.
    set start [clock seconds]
    for {set attempt 1} {1} {incr attempt} {
        set log $build/logs/eco_droute_${round}_$attempt.log
        set command [list detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
        if {![catch {tee -file $log $command} message]} break
        set channel [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![llength $pins] || $attempt >= 3} {
            write_db $build/eco-failed.odb
            error "eco: detailed route, round $round, attempt $attempt: $message"
        }
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: DRT-1231 names $pin, which is no connected instance pin"
            }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: DRT-1231 at $pin, net [[$iterm getNet] getName] taken up"
        }
    }
    set violations [detailed_route_num_drvs]
    puts "eco: round $round, detailed route [expr {[clock seconds] - $start}] s in $attempt attempts, $violations violations"
    if {$violations || ![design_is_routed -verbose]} {
        write_db $build/eco-failed.odb
        error "eco: detailed route left $violations violations or open nets (markers in $build/reports/eco_drc.rpt)"
    }
    write_db $build/eco.odb

    # timing on a new extraction
    # flow/extract.tcl extracts eco.odb in a session of its own, as it does the routed database, and its SPEF replaces
    # the parasitics here.
    exec env STAGE=eco openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        [file join [file dirname [info script]] extract.tcl] >& $build/logs/extract_eco.log
    foreach corner $corners {
        read_spef -corner $corner $build/eco.spef
    }
    figures "after round $round"
    return 1
}

# rounds
# New buffers are timed on estimated wires until they are routed, and a round's routing can move a path by several
# ps (run 16's first round left a scan input at +2.6 ps of hold at FF). Another round follows on the new extraction
# until it reads setup 8 ps and hold 7 ps, which clear the guard bands of 7 and 5 ps by more than the largest
# difference from sign-off measured at this stage (0.6 ps of setup in run 12, 1.1 ps of hold in run 13).
set first [snapshot]
set extracted 0
for {set round 1} {$round <= 3} {incr round} {
    if {![eco_round $round]} break
    set extracted 1
    if {[sta::worst_slack -max -corner $slow] >= 8.0 && [sta::worst_slack -min -corner $fast] >= 7.0} break
}
if {!$extracted} {
    write_db $build/eco.odb
    exec env STAGE=eco openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        [file join [file dirname [info script]] extract.tcl] >& $build/logs/extract_eco.log
    foreach corner $corners {
        read_spef -corner $corner $build/eco.spef
    }
}

# list of changes
set last [snapshot]
set channel [open $build/reports/eco_changes.txt w]
puts $channel "# instance, cell before, cell after (- for none)"
foreach name [lsort -unique [concat [dict keys $first] [dict keys $last]]] {
    set from [expr {[dict exists $first $name] ? [lindex [dict get $first $name] 4] : "-"}]
    set to [expr {[dict exists $last $name] ? [lindex [dict get $last $name] 4] : "-"}]
    if {$from ne $to} {
        puts $channel [join [list $name $from $to] "  "]
    }
}
close $channel

report_checks -path_delay max -corner $slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner $fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
figures after
