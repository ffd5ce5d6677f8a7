set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set root $::env(MUG_ROOT)

# slow corner libraries
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Every object that a constraint names must exist. OpenSTA only warns about a pattern that matches nothing, so these wrappers stop the stage instead.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    proc ::$command {args} [format {
        set found [uplevel 1 [list ::sta::%1$s {*}$args]]
        if {![llength $found]} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}

proc read_stage {name} {
    read_db $::build/$name.odb
}

proc read_mode {mode} {
    # The platform bars its smallest fractional drives, the delay cells and any new scan or gate cell. DFFHQx4 has no scan twin.
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

    read_sdc $::root/constraints/$mode.sdc
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
}
