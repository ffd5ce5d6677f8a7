set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
source $::env(MUG_ROOT)/flow/load.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A routed database takes the ECO stage's extraction of its result (SPEF, eco.spef from flow/extract.tcl), one before routing is estimated
# from placement. Extraction here, after read_mode has set the platform's per-micron estimates on the routing layers,
# read run 09's setup 18 ps worse than sign-off.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
        error "clock report: a routed database needs SPEF, the extraction of its routed wires"
    }
    foreach corner $corners {
        read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $::env(SPEF)
    }
    puts "parasitics: read from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# Arrivals are taken midway between early and late, as the port budgets take them, which is the tree's delay without the
# 5% derates. Insertion is the latest such arrival, and the latest derated late arrival is printed beside it.
proc branch_of {net} {
    global branches
    set name [$net getName]
    if {[info exists branches($name)]} {
        return $branches($name)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set branch ungated
    } else {
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set branch [regsub {_\d+$} [string map {u_ "" _clkgate/u_cell ""} [[$driver getInst] getName]] ""]
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            set branch [branch_of [[[$driver getInst] findITerm A] getNet]]
        } else {
            set branch ungated
        }
    }
    set branches($name) $branch
    return $branch
}

# cells from the root to a register's clock pin, each with the pin at its output and the edge there
proc clock_path {iterm edge} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set cells [linsert $cells 0 [list [$inst getName] [$driver getName] $edge]]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            if {[string match INV* $master]} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $cells
}

proc middle_arrival {pin_name edge clock corner} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set times {}
    foreach side {min max} {
        set found {}
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            if {[lrange $key 0 1] eq [list $clock $corner]} {
                lappend found [sta::time_sta_ui $time]
            }
        }
        if {![llength $found]} {
            return ""
        }
        lappend times [tcl::mathfunc::$side {*}$found]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc record {key time} {
    global times
    set before [expr {[dict exists $times {*}$key] ? [dict get $times {*}$key] : {}}]
    dict set times {*}$key [linsert $before end $time]
}

# register clock pins, then the macros' clock pins
set times {}
set leaves {}
set depths {}
sta::worst_slack_cmd max
set macros [::clock_arrival::macros]
set found 0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set net [sta::sta_to_db_net [$pin net]]
    set branch [branch_of $net]
    set driver [$net getFirstOutput]
    dict set leaves [sta::get_full_name $pin] [list [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}] \
        [sta::sta_to_db_pin $pin] $edge]
    foreach side {max min} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            lassign $key clock corner
            record [list $clock $corner register $branch [sta::get_full_name $pin] $side] [sta::time_sta_ui $time]
        }
    }
    incr found
}
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend macro_inputs $pin
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key clock corner
                record [list $clock $corner macro [branch_of [$iterm getNet]] [sta::get_full_name $pin] $side] [sta::time_sta_ui $time]
            }
        }
    }
}
if {!$found || ![dict size $times]} {
    puts "clock: FAIL, no register has a propagated clock"
    exit 1
}

# A domain that reaches no register would drop out of the report and pass unseen, so every clock of the mode must be
# found at every corner.
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    foreach corner_name [expr {[llength $corners] > 1 ? $corners : "default"}] {
        if {![dict exists $times $name $corner_name register]} {
            puts "clock: FAIL, no register of $name has a propagated clock at $corner_name"
            exit 1
        }
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# per domain, per gated branch and per macro
set misses {}
dict for {clock by_corner} $times {
    dict for {corner kinds} $by_corner {
        set domain_middle {}
        set domain_late {}
        set branch_lines {}
        set registers {}
        set branch_ends {}
        dict for {branch pins} [dict get $kinds register] {
            set middle {}
            set late {}
            dict for {name sides} $pins {
                set early_time [tcl::mathfunc::min {*}[dict get $sides min]]
                set late_time [tcl::mathfunc::max {*}[dict get $sides max]]
                lappend middle [expr {($early_time + $late_time) / 2}]
                lappend late $late_time
                lappend registers [list $name [lindex $middle end] $branch]
            }
            dict set branch_ends $branch [list [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
            lappend domain_middle {*}$middle
            lappend domain_late {*}$late
            set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
            set insertion [tcl::mathfunc::max {*}$middle]
            lappend branch_lines [format "branch: %s %s at %s, %d registers, mean %.1f ps, min %.1f, max %.1f, skew %.1f ps, insertion %.1f ps (%.1f derated late)" \
                $clock $branch $corner [llength $middle] [mean $middle] [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] $skew $insertion \
                [tcl::mathfunc::max {*}$late]]
            if {$skew > $skew_limit} {
                lappend misses [format "%s branch %s skew %.1f ps at %s" $clock $branch $skew $corner]
            }
        }
        set skew [expr {[tcl::mathfunc::max {*}$domain_middle] - [tcl::mathfunc::min {*}$domain_middle]}]
        set insertion [tcl::mathfunc::max {*}$domain_middle]
        set domain_mean [mean $domain_middle]
        puts [format "clock: %s at %s, %d registers, mean %.1f ps, skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f at the slow corner, %.1f derated late)" \
            $clock $corner [llength $domain_middle] $domain_mean $skew $skew_limit $insertion $insertion_limit [tcl::mathfunc::max {*}$domain_late]]
        puts [join $branch_lines \n]
        if {$skew > $skew_limit} {
            lappend misses [format "%s skew %.1f ps at %s" $clock $skew $corner]
        }
        if {$corner in {slow default} && $insertion > $insertion_limit} {
            lappend misses [format "%s insertion %.1f ps at %s" $clock $insertion $corner]
        }
        if {[dict exists $kinds macro]} {
            dict for {branch pins} [dict get $kinds macro] {
                dict for {name sides} $pins {
                    set time [expr {([tcl::mathfunc::min {*}[dict get $sides min]] + [tcl::mathfunc::max {*}[dict get $sides max]]) / 2}]
                    puts [format "macro: %s at %s, %.1f ps, %.1f ps ahead of the mean register arrival" $name $corner $time [expr {$domain_mean - $time}]]
                }
            }
        }

        # branches and leaves that set the skew
        set registers [lsort -real -index 1 $registers]
        lassign [lindex $registers 0] earliest_pin earliest_time earliest_branch
        lassign [lindex $registers end] latest_pin latest_time latest_branch
        set without {}
        if {[dict size $branch_ends] > 1} {
            dict for {branch ends} $branch_ends {
                set others [dict remove $branch_ends $branch]
                set low [tcl::mathfunc::min {*}[lmap {name ends} $others {lindex $ends 0}]]
                set high [tcl::mathfunc::max {*}[lmap {name ends} $others {lindex $ends 1}]]
                lappend without [format "%s %.1f" $branch [expr {$high - $low}]]
            }
        }
        puts [format "extremes: %s at %s, latest %.1f ps in %s, earliest %.1f ps in %s, skew without a branch: %s" $clock $corner \
            $latest_time $latest_branch $earliest_time $earliest_branch [expr {[llength $without] ? "[join $without {, }] ps" : "one branch only"}]]

        # A register's leaf is the cell driving its clock pin: a gate clone, a free buffer or a tree buffer.
        set leaf_times {}
        foreach register $registers {
            lassign $register name time branch
            dict lappend leaf_times $branch [lindex [dict get $leaves $name] 0] $time
        }
        dict for {branch ends} $branch_ends {
            set pairs [dict get $leaf_times $branch]
            set spreads {}
            foreach {leaf time} $pairs {
                dict lappend spreads $leaf $time
            }
            set widest {}
            set last {}
            dict for {leaf values} $spreads {
                set spread [expr {[lindex $values end] - [lindex $values 0]}]
                if {![llength $widest] || $spread > [lindex $widest 1]} {
                    set widest [list $leaf $spread]
                }
                if {$last eq "" || [lindex $values end] >= [lindex [dict get $spreads $last] end]} {
                    set last $leaf
                }
            }
            set first [lindex [dict keys $spreads] 0]
            puts [format "  leaves of %s: %d, earliest %s (%d registers, %.1f to %.1f ps), latest %s (%d registers, %.1f to %.1f ps), widest %s %.1f ps" \
                $branch [dict size $spreads] \
                $first [llength [dict get $spreads $first]] [lindex [dict get $spreads $first] 0] [lindex [dict get $spreads $first] end] \
                $last [llength [dict get $spreads $last]] [lindex [dict get $spreads $last] 0] [lindex [dict get $spreads $last] end] \
                {*}$widest]
        }

        # A leaf hung one tree level higher than the rest stands about one buffer delay early.
        set by_depth {}
        foreach register $registers {
            lassign $register name time branch
            lassign [dict get $leaves $name] leaf iterm edge
            if {![dict exists $depths $leaf]} {
                dict set depths $leaf [llength [clock_path $iterm $edge]]
            }
            dict lappend by_depth [dict get $depths $leaf] [list $leaf $time]
        }
        set text {}
        foreach depth [lsort -integer [dict keys $by_depth]] {
            set entries [dict get $by_depth $depth]
            set leaf_count [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
            lappend text [format "%d cells, %d leaves, %d registers, %.1f to %.1f ps" $depth $leaf_count [llength $entries] \
                [lindex $entries 0 1] [lindex $entries end 1]]
        }
        puts "  depth: [join $text {; }]"

        set paths {}
        foreach {label name} [list latest $latest_pin earliest $earliest_pin] {
            lassign [dict get $leaves $name] leaf iterm edge
            set path {}
            foreach cell [clock_path $iterm $edge] {
                lassign $cell inst output output_edge
                lappend path $inst [middle_arrival $output $output_edge $clock $corner]
            }
            dict set paths $label $path
        }
        puts [format "pair: %s at %s, latest %s %.1f ps in %s at leaf %s, earliest %s %.1f ps in %s at leaf %s" $clock $corner \
            $latest_pin $latest_time $latest_branch [lindex [dict get $leaves $latest_pin] 0] \
            $earliest_pin $earliest_time $earliest_branch [lindex [dict get $leaves $earliest_pin] 0]]
        foreach label {latest earliest} time [list $latest_time $earliest_time] pin [list $latest_pin $earliest_pin] {
            set text [lmap {inst arrival} [dict get $paths $label] {
                format "%s %s" $inst [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]
            }]
            puts [format "  %s: %s, %s %.1f" $label [join $text {, }] $pin $time]
        }
        set shared 0
        foreach {inst arrival} [dict get $paths latest] {other other_arrival} [dict get $paths earliest] {
            if {$inst ne $other} break
            incr shared
        }
        lassign [lrange [dict get $paths latest] [expr {2 * $shared - 2}] [expr {2 * $shared - 1}]] split_cell split_time
        if {$shared && $split_time ne ""} {
            puts [format "  split: after %s at %.1f ps, latest side +%.1f ps over %d cells, earliest side +%.1f ps over %d cells" \
                $split_cell $split_time [expr {$latest_time - $split_time}] [expr {[llength [dict get $paths latest]] / 2 - $shared}] \
                [expr {$earliest_time - $split_time}] [expr {[llength [dict get $paths earliest]] / 2 - $shared}]]
        } else {
            puts "  split: no shared clock cell with an arrival"
        }
    }
}

# hold at the macro inputs, and the worst slack, at each corner
foreach corner_name $corners {
    set which [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    set worst {}
    foreach {delay label} {min hold max setup} {
        set ends [find_timing_paths -path_delay $delay {*}$which -group_path_count 1 -sort_by_slack]
        lappend worst $label [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    }
    set ends [find_timing_paths -path_delay min {*}$which -to $macro_inputs -group_path_count 1 -sort_by_slack]
    set macro_hold [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    puts [format "slack: %s, worst setup %s ps, worst hold %s ps, worst hold at a macro input %s ps" \
        $corner_name [dict get $worst setup] [dict get $worst hold] $macro_hold]
}

if {[llength $misses]} {
    puts "clock tree: FAIL, [join $misses {, }]"
    exit 1
}
puts "clock tree: pass"
