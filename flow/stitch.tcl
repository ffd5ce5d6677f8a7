source [file join [file dirname [info script]] load.tcl]
read_stage global_place

set block [ord::get_db_block]

# clock of each scan flop
# The clock net is followed back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    global clock_of_net
    set start $net
    while {![info exists clock_of_net($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock_of_net($net) [[lindex $bterms 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            error "clock net [$net getName] is driven by [[$inst getMaster] getName]"
        }
        set net [$input getNet]
    }
    set clock_of_net($start) $clock_of_net($net)
    return $clock_of_net($net)
}

set flops {core_clk {} fab_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set clock_of_inst($inst) $clock
    dict lappend flops $clock $inst
}
if {[dict size $flops] != 2} {
    error "scan flops on clocks other than core_clk and fab_clk: [dict keys $flops]"
}

# synchronizer first stages
source [file join [file dirname [info script]] chain_ends.tcl]
set first_stages {}
foreach clock {core_clk fab_clk} {
    foreach inst [dict get $flops $clock] {
        if {[first_stage $inst]} {
            lappend first_stages $inst
        }
    }
}
set first_stages [lsort -unique $first_stages]

# chain order
# Core flops are cut into 15 stripes of equal count from west to east. Each chain runs north up the west half of its stripe
# and back south down the east half, so that it starts and ends near the scan pins on the south edge.
proc located {insts} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    return $located
}

proc u_turn {located} {
    set by_x [lsort -integer -index 1 $located]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 0}]
}

proc end_clear {chain} {
    global first_stages
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $chain $index] ni $first_stages} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    error "a chain holds only synchronizer first stages"
}

set core_flops [lsort -integer -index 1 [located [dict get $flops core_clk]]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last [expr {($chain + 1) * $count / 15 - 1}]
    lappend chains [end_clear [u_turn [lrange $core_flops $first $last]]]
}
lappend chains [end_clear [u_turn [located [dict get $flops fab_clk]]]]

# stitching
# SDFH has only QN, so every stage inverts the shifted data.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc drop_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver $iterm
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties each scan output low. Its tie cell and any buffer left without loads are removed.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    drop_unloaded $tied
    puts $report [format "%2d %-8s %5d %s %s" $chain $clock_of_inst([lindex $members 0]) [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
check_chain_ends $block

write_db $build/stitch.odb
