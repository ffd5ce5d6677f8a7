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

proc record {key time} {
    global times
    set before [expr {[dict exists $times {*}$key] ? [dict get $times {*}$key] : {}}]
    dict set times {*}$key [linsert $before end $time]
}

# register clock pins, then the macros' clock pins
set times {}
sta::worst_slack_cmd max
set macros [::clock_arrival::macros]
set found 0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set branch [branch_of [sta::sta_to_db_net [$pin net]]]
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
        dict for {branch pins} [dict get $kinds register] {
            set middle {}
            set late {}
            dict for {name sides} $pins {
                set early_time [tcl::mathfunc::min {*}[dict get $sides min]]
                set late_time [tcl::mathfunc::max {*}[dict get $sides max]]
                lappend middle [expr {($early_time + $late_time) / 2}]
                lappend late $late_time
            }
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
