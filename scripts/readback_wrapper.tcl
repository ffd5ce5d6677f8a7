set views $::env(VIEWS)
set corner $::env(CORNER)
set tool [expr {[info commands read_lef] ne "" ? "openroad" : "sta"}]
set failed 0

if {$tool eq "openroad"} {
    read_lef $::env(TECH_LEF)
    read_lef $views/mug.lef
}
read_liberty $::env(DRIVER_LIB)
# The late library times setup and the early one hold. LIBERTY names a single library instead, the raw model.
if {[info exists ::env(LIBERTY)]} {
    read_liberty $::env(LIBERTY)
} else {
    read_liberty -max $views/mug_${corner}_max.lib
    read_liberty -min $views/mug_${corner}_min.lib
}
read_verilog $::env(WRAPPER)
link_design mug_wrapper

# every port of the netlist on the block
# In openroad the instance takes its pins from the LEF, in sta from the Liberty.
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![llength [get_pins -quiet "u_mug/$name"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "readback: $tool $corner, [llength $missing] ports have no pin on the block: [lrange $missing 0 9]"
    set failed 1
} else {
    puts "readback: $tool $corner, all [llength [get_ports *]] ports of the netlist are pins of the block"
}

# abstract
if {$tool eq "openroad"} {
    set master [[ord::get_db] findMaster mug]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set layers {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$type in {POWER GROUND}} {
                    dict incr supplies "[$mterm getName] $layer"
                } elseif {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
    }
    puts "readback: lef, $width x $height um, signal pins on [lsort $layers], supply pins [dict keys $supplies]"
    if {[lsort $layers] ne {M4 M5} || [lsort [dict keys $supplies]] ne {{VDD M9} {VSS M9}}} {
        puts "readback: lef FAIL, signal pins belong on M4 and M5 and supply pins on M9"
        set failed 1
    }
    set blocked {}
    foreach box [$master getObstructions] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set open {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {$layer ni $blocked} {
            lappend open $layer
        }
    }
    if {[llength $open] || "M9" in $blocked} {
        puts "readback: lef FAIL, layers not blocked over the outline: $open, M9 blocked: [expr {"M9" in $blocked}]"
        set failed 1
    } else {
        puts "readback: lef, M1 to M8 blocked over the whole outline, M9 open but for the supply pins"
    }
}

# port budgets
read_sdc $::env(BUDGETS)
proc interface {name} {
    foreach {prefix interface} {fb_ parser cmd_ scheduler res_ scheduler vec_ precoder s_axil_ axi scan_ scan} {
        if {[string match $prefix* $name]} {
            return $interface
        }
    }
    return ""
}

set slacks [open $::env(OUT)/wrapper_${tool}_$corner.slacks w]
set ports [open $::env(OUT)/wrapper_${tool}_$corner.ports w]
foreach {direction end} {input from output to} {
    set groups {}
    foreach port [get_ports -filter "direction == $direction" *] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
        set name [get_full_name $port]
        foreach side {max min} {
            set worst {}
            foreach path [find_timing_paths -$end $port -path_delay $side -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $slacks [format "%s %s %s %s" $name $direction $side [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
            if {[interface $name] ne "" && $worst ne ""} {
                set key "[interface $name] $side"
                if {![dict exists $groups $key] || $worst < [dict get $groups $key]} {
                    dict set groups $key $worst
                }
            }
        }
    }
    foreach interface {parser scheduler precoder axi scan} {
        foreach side {max min} {
            if {![dict exists $groups "$interface $side"]} {
                puts "readback: $tool $corner FAIL, no $side path at the $interface ${direction}s"
                set failed 1
                continue
            }
            puts $ports [format "%s %s %s %.1f" $interface $direction $side [dict get $groups "$interface $side"]]
        }
    }
}
close $slacks
close $ports
puts "readback: $tool $corner, port slacks in $::env(OUT)/wrapper_${tool}_$corner.slacks"
exit $failed
