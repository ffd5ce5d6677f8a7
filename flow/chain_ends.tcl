# synchronizer first stages
# A flop is a first stage when the source of its D pin, followed back through buffers and inverters, is a flop of the
# other clock or one of the plain flops that scan leaves out. Scan replacement puts an inverter behind each SDFH, whose
# only output is QN, so a first stage is seldom driven straight by the flop before it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {inst} {
    global clock_root_of_net
    set start [[$inst findITerm CLK] getNet]
    set net $start
    while {![info exists clock_root_of_net($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock_root_of_net($net) [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            error "clock net [$net getName] is driven by [[$cell getMaster] getName]"
        }
        set net [$input getNet]
    }
    set clock_root_of_net($start) $clock_root_of_net($net)
    return $clock_root_of_net($net)
}

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match DFF* $master]} {
            return 1
        }
        if {[string match SDF* $master]} {
            return [expr {[clock_root $source] ne [clock_root $inst]}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# last flop of each chain
# The scan output port is followed back through the buffers that repair may have put on its net.
proc chain_ends {block} {
    set ends {}
    foreach port [$block getBTerms] {
        if {![string match {scan_out*} [$port getName]]} continue
        set net [$port getNet]
        while {1} {
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            if {$driver eq "NULL"} {
                error "[$port getName] has no driving flop"
            }
            set cell [$driver getInst]
            if {[string match SDF* [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
        dict set ends [$port getName] $cell
    }
    if {[dict size $ends] != 16} {
        error "[dict size $ends] scan chain ends found, 16 expected"
    }
    return $ends
}

proc check_chain_ends {block} {
    set bad {}
    dict for {port last} [chain_ends $block] {
        if {[first_stage $last]} {
            lappend bad "$port on [$last getName]"
        }
    }
    if {[llength $bad]} {
        error "scan chains end on a synchronizer first stage: [join $bad {, }]"
    }
    puts "chain ends: 16 chains, none ends on a synchronizer first stage"
}
