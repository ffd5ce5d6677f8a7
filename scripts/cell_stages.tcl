set build $::env(BUILD)
set out $::env(OUT)
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}
set stages {synth floorplan scan_replace pdn global_place stitch repair detail cts hold route droute eco final}

# A run that is still going can be tabled up to the stage it has reached, but never past a missing database.
set last [expr {[info exists ::env(LAST)] ? $::env(LAST) : "final"}]
set last_index [lsearch -exact $stages $last]
if {$last_index < 0} {
    error "LAST=$last is not one of: $stages"
}
set stages [lrange $stages 0 $last_index]
foreach stage $stages {
    set file [expr {$stage eq "synth" ? "$build/1_synth.v" : "$build/$stage.odb"}]
    if {![file readable $file]} {
        error "stage $stage: no $file"
    }
}

# synthesis netlist
# It is linked as the floorplan stage links it, so that its instance names are the ones the databases inherit.
set start [clock milliseconds]
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $build/1_synth.v
link_design mug

proc instances {block} {
    set result {}
    foreach inst [$block getInsts] {
        lappend result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

proc note_stage {stage pairs seconds} {
    global first master_of stage_counts changes
    set added 0
    set returned 0
    set resized 0
    array set current $pairs
    foreach {name master} $pairs {
        if {![info exists first($name)]} {
            set first($name) $stage
            incr added
        } elseif {![info exists master_of($name)]} {
            incr returned
        } elseif {$master_of($name) ne $master} {
            dict incr changes [list $stage $master_of($name) $master]
            incr resized
        }
    }
    set removed 0
    foreach name [array names master_of] {
        if {![info exists current($name)]} {
            dict incr changes [list $stage $master_of($name) -]
            incr removed
        }
    }
    array unset master_of
    array set master_of $pairs
    dict set stage_counts $stage [list [array size current] $added $removed $resized $returned]
    puts [format "stage %s: %d instances, %d added, %d removed, %d resized, %d named again (%.1f s)" \
        $stage [array size current] $added $removed $resized $returned $seconds]
}

set changes {}
set stage_counts {}
note_stage synth [instances [ord::get_db_block]] [expr {([clock milliseconds] - $start) / 1000.0}]

# stage databases
# Each one is read into a database of its own and dropped once its names are taken. The last stays for its connectivity.
foreach stage [lrange $stages 1 end] {
    set start [clock milliseconds]
    set db [odb::dbDatabase_create]
    odb::read_db $db $build/$stage.odb
    set block [[$db getChip] getBlock]
    note_stage $stage [instances $block] [expr {([clock milliseconds] - $start) / 1000.0}]
    if {$stage ne $last} {
        odb::dbDatabase_destroy $db
    }
}
if {$last eq "synth"} {
    set block [ord::get_db_block]
}

# connectivity of the last database
proc kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
        return buffer
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        return register
    }
    return other
}

proc driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Cells that the flow adds after synthesis are named by the tools, with or without a module prefix. Each is owned by the
# synthesized cell whose output it carries, found back through other added cells, or by the input port that drives it.
# A gate clone keeps its unit gate's name, and a cell with no driven input (a tie cell) owns itself.
proc owner {inst} {
    global owner_of
    set name [$inst getName]
    if {[info exists owner_of($name)]} {
        return $owner_of($name)
    }
    set owner_of($name) $name
    if {$::first($name) eq "synth" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        return $name
    }
    foreach net [signal_inputs $inst] {
        set iterm [driver $net]
        if {$iterm ne "NULL"} {
            set owner_of($name) [owner [$iterm getInst]]
            break
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set owner_of($name) port:[[lindex $bterms 0] getName]
            break
        }
    }
    return $owner_of($name)
}

# true when the register's output reaches the net through at most three buffers or inverters
proc from_register {net register} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return 0
        }
        set inst [$iterm getInst]
        if {$inst eq $register} {
            return 1
        }
        if {[kind $inst] ne "buffer"} {
            return 0
        }
        set net [lindex [signal_inputs $inst] 0]
    }
    return 0
}

# the cell driving a net, past at most three buffers
proc source_cell {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return NULL
        }
        set cell [$iterm getInst]
        if {[kind $cell] ne "buffer"} {
            return $cell
        }
        set net [lindex [signal_inputs $cell] 0]
    }
    return NULL
}

# true when the cell, at most the given number of logic levels before a D pin, lies on a path from the register's output
proc on_feedback {cell register levels} {
    if {$cell eq "NULL" || [kind $cell] ne "other" || $levels < 1} {
        return 0
    }
    set found 0
    foreach input [signal_inputs $cell] {
        if {[from_register $input $register] || [on_feedback [source_cell $input] $register [expr {$levels - 1}]]} {
            set found 1
        }
    }
    if {$found} {
        dict set ::enable_mux [$cell getName] 1
    }
    return $found
}

# enable muxes
# Synthesis names every register that it built with an enable ($_DFFE_, $_SDFFE_, $_SDFFCE_). The cells within two
# logic levels of such a register's D pin that lie on a path from its own output hold its value, and are counted as
# its enable mux, together with any synchronous reset term on that path.
set enable_mux {}
foreach inst [$block getInsts] {
    if {[kind $inst] ne "register" || ![regexp {\$_S?DFFC?E_} [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    on_feedback [source_cell [$data getNet]] $inst 2
}

# instance table
set channel [open $out w]
puts $channel [join {instance master stage clock_net enable_mux owner} "\t"]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    set master [$inst getMaster]
    set physical [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
    puts $channel [join [list $name [$master getName] $first($name) $clock [dict exists $enable_mux $name] \
        [expr {$physical ? "-" : [owner $inst]}]] "\t"]
    incr count
}
close $channel

# summaries beside the table
set root [file rootname $out]
set channel [open ${root}_summary.tsv w]
puts $channel [join {stage instances added removed resized named_again kept_in_last} "\t"]
foreach stage $stages {
    set kept 0
    foreach name [array names first] {
        if {$first($name) eq $stage && [info exists master_of($name)]} {
            incr kept
        }
    }
    puts $channel [join [concat $stage [dict get $stage_counts $stage] $kept] "\t"]
}
close $channel

# A master changed to "-" is an instance that the stage removed.
set channel [open ${root}_masters.tsv w]
puts $channel [join {stage from to count} "\t"]
foreach stage $stages {
    foreach key [lsort [dict keys $changes [list $stage * *]]] {
        puts $channel [join [concat $key [dict get $changes $key]] "\t"]
    }
}
close $channel

set scan 0
dict for {key number} $changes {
    if {[lindex $key 0] eq "scan_replace" && [lindex $key 2] ne "-"} {
        incr scan $number
    }
}
puts "cell stages: $count instances of $last in $out, [dict size $enable_mux] enable muxes, $scan masters changed by scan replacement"
