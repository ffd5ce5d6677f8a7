set platform $::env(PLATFORM_DIR)
set root $::env(MUG_ROOT)
set out $::env(OUT)

# typical libraries
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(ODB)
set block [ord::get_db_block]

# Every object that a constraint names must exist, as in the flow's own stages.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    proc ::$command {args} [format {
        set found [uplevel 1 [list ::sta::%1$s {*}$args]]
        if {![llength $found]} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}

# parasitics
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set tree [expr {[$block findNet core_clk_root] ne "NULL"}]
if {$tree} {
    set_wire_rc -clock -layer M5
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} elseif {$routed} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# constraints
# SIGNOFF_MODE holds scan_en at 0, as in sign-off's functional mode.
set ::env(SIGNOFF_MODE) 1
read_sdc $root/constraints/func.sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}
puts "power: [expr {$tree ? "propagated" : "ideal"}] clocks, parasitics from $parasitics"
if {!$tree} {
    puts "power: no clock tree yet, so the tree's buffers are missing and each gate's unbuffered net caps the activity of its registers' clock pins"
}

# activity
# read_saif takes an instance name only as a plain identifier, while the flat names hold '/' and escaped brackets. Each
# instance is renamed to its index while the file is read, and the file is rewritten to the same names.
set renamed {}
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists has_signals($master)]} {
        set has_signals($master) [llength [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]]
    }
    if {!$has_signals($master)} continue
    set name [$inst getName]
    set alias([string map {\\ {}} $name]) cell_$index
    lappend renamed $inst $name
    incr index
}
foreach {inst name} $renamed {
    set alias_name $alias([string map {\\ {}} $name])
    if {![$inst rename $alias_name]} {
        error "power: could not rename $name to $alias_name"
    }
}

set scope {mug_power_tb bench dut}
set source [open $::env(SAIF)]
set target [open $out/activity.saif w]
set kinds {}
set instances {}
set cells 0
set unknown_cells 0
set dropped_nets 0
while {[gets $source line] >= 0} {
    if {[regexp {^(\s*)\(INSTANCE\s+(\S+)\s*$} $line -> indent name]} {
        lappend kinds instance
        if {$instances eq $scope} {
            incr cells
            if {[info exists alias($name)]} {
                set name $alias($name)
            } else {
                incr unknown_cells
                set name unknown_$unknown_cells
            }
        } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$} $name]} {
            set name outside_[llength $instances]
        }
        lappend instances $name
        puts $target "${indent}(INSTANCE $name"
        continue
    }
    if {[regexp {^\s*\((NET|PORT)\s*$} $line]} {
        lappend kinds net
    } elseif {[regexp {^\s*\)\s*$} $line]} {
        if {[lindex $kinds end] eq "instance"} {
            set instances [lrange $instances 0 end-1]
        }
        set kinds [lrange $kinds 0 end-1]
    } elseif {[lindex $kinds end] eq "net" && [regexp {^\s*\((\S+)\s+\(T0} $line -> name]} {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$} $name]} {
            incr dropped_nets
            continue
        }
    } elseif {[regexp {^\s*\(SAIFILE\s*$} $line]} {
        lappend kinds file
    }
    puts $target $line
}
close $source
close $target
if {!$cells} {
    error "power: the activity file has no cell under [join $scope /]"
}
puts "power: $cells cells in the activity file, $unknown_cells not in the database, $dropped_nets nets with other names left out"
if {$unknown_cells} {
    error "power: $unknown_cells cells of the activity file are not in the database"
}

read_saif -scope [join $scope /] $out/activity.saif
foreach {inst name} $renamed {
    $inst rename $name
}

# annotation
report_activity_annotation > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set text [read $channel]
close $channel
if {![regexp -line {^saif\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
    error "power: no annotation counts in $out/annotation.rpt"
}
set pins [expr {$annotated + $unannotated}]
set share [expr {100.0 * $annotated / $pins}]
puts [format "power: activity of %d of %d pins from the simulation (%.1f%%)" $annotated $pins $share]
# Below this share whole groups of names failed to match, and the missing pins fall back to a default activity.
if {$share < 95.0} {
    error "power: only [format %.1f $share]% of the pins have simulated activity"
}

# register clock pins
# Pins behind a closed gate keep the simulated activity only if the timer carries it through the gate.
set from_file 0
set from_clock 0
set clock_density 0.0
set register_clocks [all_registers -clock_pins]
foreach pin $register_clocks {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "saif"} {
        incr from_file
    } elseif {$origin eq "clock"} {
        incr from_clock
    }
    set clock_density [expr {$clock_density + $density}]
}
puts [format "power: %d register clock pins, %d with simulated activity, %d at the full clock rate, mean %.3f transitions/ns" \
    [llength $register_clocks] $from_file $from_clock [expr {$clock_density / [llength $register_clocks] * 1e-9}]]

# power
report_power -digits 4 > $out/power.rpt
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
    error "power: design_power gave [llength $groups] figures"
}
set figures {}
foreach group {total sequential combinational clock macro pad} {
    lassign [lrange $groups 0 3] internal switching leakage total
    set groups [lrange $groups 4 end]
    dict set figures $group [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
foreach group {clock sequential combinational macro total} {
    lassign [dict get $figures $group] internal switching leakage total
    puts [format "power: %-13s %8.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $group $total $internal $switching $leakage]
}

# macro allowance of the locked limits
set channel [open $root/signoff/mug.limits.toml]
set limits [read $channel]
close $channel
set allowance 0.0
foreach {line macro milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $limits] {
    set count [llength [sta::get_cells -quiet -filter "ref_name == $macro" *]]
    puts [format "power: allowance %s %d x %.1f mW" $macro $count $milliwatts]
    set allowance [expr {$allowance + $count * $milliwatts}]
}
if {$allowance == 0.0} {
    error "power: no macro allowance in signoff/mug.limits.toml"
}
set total [lindex [dict get $figures total] 3]
puts [format "power: total %.3f mW without the macro allowance, %.3f mW with %.1f mW of allowance" \
    $total [expr {$total + $allowance}] $allowance]

# per instance
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set rows {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![info exists has_liberty($master)]} {
        set has_liberty($master) [expr {[llength [sta::get_lib_cells -quiet */$master]] > 0}]
    }
    if {!$has_liberty($master)} continue
    lassign [sta::instance_power $cell $scene] internal switching leakage sum
    lappend rows [list [get_full_name $cell] $master [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
set sum 0.0
foreach row [lsort -real -decreasing -index 5 $rows] {
    puts $table [format "%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" {*}$row]
    set sum [expr {$sum + [lindex $row 5]}]
}
close $table
puts [format "power: %d instances in instances.tsv, %.3f mW in all" [llength $rows] $sum]
if {abs($sum - $total) > 0.001 * $total} {
    error "power: the instances add up to [format %.3f $sum] mW, not [format %.3f $total] mW"
}
