proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set keepout [expr {14 * $dbu}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned by 90 degrees ([$inst getOrient])"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set edges [list \
            west [expr {[$box xMin] - [$core xMin]}] \
            east [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] \
            north [expr {[$core yMax] - [$box yMax]}]]
        foreach {edge distance} $edges {
            if {$distance < 0} {
                lappend faults "$name crosses the core's $edge edge"
            } elseif {$distance > 0 && $distance < $keepout} {
                lappend faults [format "%s stands %.3f um from the core's %s edge" $name [expr {double($distance) / $dbu}] $edge]
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {![llength $boxes]} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

proc check_supplies {{placement legal}} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not on a supply net, first [lrange $faults 0 9]"
    }
    # The platform leaves M8 and M9 without resistance, and the grid check stops on that. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Before legalization the cells stand off their rows, so only the grid and the macros are judged then.
    foreach net {VDD VSS} {
        if {$placement eq "legal"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "supplies: every supply pin connected, grid checked"
}

proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "check_setup:\n$text"
    }
    puts "constraints: no unconstrained endpoint, every constraint matched"
}
