source [file join [file dirname [info script]] load.tcl]
read_stage droute
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# extracted parasitics of the routed database, from flow/extract.tcl; the corners differ only in their libraries
foreach corner $corners {
    read_spef -corner $corner $build/droute.spef
}
set slow [lindex $corners 0]
set fast [lindex $corners end]

# ECO by threshold voltage
# The last setup and slew misses are mended by swapping cells to their SLVT twin, which has the same footprint and
# pins, so no wire moves and the routed database stays as it is. A swap is taken back where it breaks hold at the
# fast corner. Setup is worked to a margin over zero, and slew to the limit less a margin, since the extraction
# here is not sign-off's.
set setup_margin 3.0
set slew_margin 5.0
set hold_floor 3.0
set max_swaps 2000

proc worst {kind corner} {
    return [sta::worst_slack -$kind -corner $corner]
}

proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
            lappend found [list $pin $limit $slew $slack]
        }
    }
    return $found
}

# the SLVT twin of a combinational cell, or nothing
proc twin {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $name]} {
        return {}
    }
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base]} {
        return {}
    }
    set other [$::db findMaster ${base}_ASAP7_75t_SL]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        return {}
    }
    return $other
}

set swaps {}
proc swap {inst reason} {
    set other [twin $inst]
    if {$other eq "" || [dict exists $::swaps [$inst getName]]} {
        return 0
    }
    dict set ::swaps [$inst getName] [list [[$inst getMaster] getName] [$other getName] $reason]
    $inst swapMaster $other
    return 1
}
proc unswap {name} {
    set inst [$::block findInst $name]
    lassign [dict get $::swaps $name] from
    $inst swapMaster [$::db findMaster $from]
    dict unset ::swaps $name
}

set setup_before [worst max $slow]
set hold_before [worst min $fast]
set slew_before [llength [slew_violators]]
puts [format "eco: before, setup %.1f ps at %s, hold %.1f ps at %s, %d pins over the slew limit" \
    $setup_before $slow $hold_before $fast $slew_before]

# slew: the driver of each net with a pin within the margin of its limit
foreach item [slew_violators] {
    lassign $item pin limit slew slack
    if {$slack >= $slew_margin} continue
    set net [[sta::find_pin $pin] net]
    foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
        swap [$block findInst [get_full_name [get_cells -of_objects $driver]]] "slew [format %.1f $slew] ps at $pin"
    }
}

# setup: every swappable cell on each path within the margin, worst path first, a few rounds
for {set round 1} {$round <= 5 && [dict size $swaps] < $max_swaps} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -corner $slow -slack_max [sta::time_ui_sta $setup_margin] \
                          -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
        set slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
        set endpoint [get_full_name [$path_end pin]]
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
            incr count [swap [$block findInst [get_full_name [get_cells -of_objects $pin]]] "setup $slack ps at $endpoint"]
        }
    }
    puts [format "eco: setup round %d, %d swaps, setup %.1f ps" $round $count [worst max $slow]]
    if {!$count} break
}

# hold: a swap on a path under the floor at the fast corner is taken back
set floor [expr {min($hold_floor, $hold_before)}]
for {set round 1} {$round <= 5} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -corner $fast -slack_max [sta::time_ui_sta $floor] \
                          -group_path_count 500 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $swaps $name]} {
                unswap $name
                incr count
            }
        }
    }
    puts [format "eco: hold round %d, %d swaps taken back, hold %.1f ps" $round $count [worst min $fast]]
    if {!$count} break
}

# the list of swaps, then the database
set channel [open $build/reports/eco_swaps.txt w]
puts $channel "# instance, old cell, new cell, reason (written by flow/eco.tcl)"
dict for {name swap} $swaps {
    puts $channel [join [list $name {*}$swap] "  "]
}
close $channel
write_db $build/eco.odb

set setup [worst max $slow]
set hold [worst min $fast]
set slew [llength [slew_violators]]
report_checks -path_delay max -corner $slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner $fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
set channel [open $build/reports/droute_violations]
set violations [string trim [read $channel]]
close $channel
puts [format "eco: %d cells swapped to SLVT, setup %.1f ps at %s, hold %.1f ps at %s, %d pins over the slew limit, %d routing violations" \
    [dict size $swaps] $setup $slow $hold $fast $slew $violations]
