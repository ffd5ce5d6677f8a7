source [file join [file dirname [info script]] load.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $build/1_synth.v
link_design mug

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# measured area
# Standard cells count as they will stand after scan replacement, so every DFFHQN is taken at the size of its SDFH twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
# The RTL freeze fixed the die at 243.00 x 182.25 um (specification, section Floorplan), the 4:3 outline that 53%
# starting utilization gave at the freeze. It is taken as given here, so that later changes to synthesis move the
# utilization, which the floorplan check holds to 53 +/- 0.5%, and not the outline. The core is 659 rows of 0.27 um
# high and 2,210 sites of 0.108 um wide, inside a 2.16 um margin, so that rows, sites and M1 tracks line up.
set margin 2.16
set core_width [format %.3f [expr {2210 * 0.108}]]
set core_height [format %.3f [expr {659 * 0.27}]]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# macros
# The SRAM pins sit on M4 along the macro's west edge, so MY turns them east. No macro is turned by 90 degrees.
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set centre [expr {$die_width / 2.0}]

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern: found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_box {pattern} {
    set box [[$::block findInst [find_macro $pattern]] getBBox]
    return [lmap edge {xMin yMin xMax yMax} {expr {double([$box $edge]) / $::dbu}}]
}

set sram_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
set angle_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]

# angle buffers, stacked in the south-west corner, pins east
# Eight rows (2.16 um) stand between them. Stacked flush, the upper macro's lowest pin lay 0.048 um above the lower
# one's M4 obstruction, a spacing error that no routing can mend. A gap of two rows (0.54 um) put the upper macro's
# pins off the 48 nm M4 track grid, and detailed routing found no path to them (DRT-0255). 2.16 um is the least gap
# that is a whole number of both rows and M4 tracks.
set angle_gap 2.16
place_macro -macro_name [find_macro *u_angle_ram0*] -location [list $core_left $core_bottom] -orientation MY -exact
place_macro -macro_name [find_macro *u_angle_ram1*] -location [list $core_left [expr {$core_bottom + $angle_height + $angle_gap}]] -orientation MY -exact

# vector buffers, south centre, pins facing a 24 um channel
set channel 24.0
place_macro -macro_name [find_macro *u_vector_ram0*] -location [list [expr {$centre - $channel / 2 - $sram_width}] $core_bottom] -orientation MY -exact
place_macro -macro_name [find_macro *u_vector_ram1*] -location [list [expr {$centre + $channel / 2}] $core_bottom] -orientation R0 -exact

# gram buffers, south-east corner, pins facing a 20 um channel
set channel 20.0
place_macro -macro_name [find_macro *u_gram_ram1*] -location [list [expr {$core_right - $sram_width}] $core_bottom] -orientation R0 -exact
place_macro -macro_name [find_macro *u_gram_ram0*] -location [list [expr {$core_right - 2 * $sram_width - $channel}] $core_bottom] -orientation MY -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows and taps
# A halo of 1.08 um keeps standard cells off the SRAM pin edge, and each short row beside a macro keeps its own taps.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 \
    -halo_width_y 1.08

# pins
# Each interface faces its neighbour in the SoC. Pins keep 2 um clear of the macros beside them.
set angle_top [expr {[lindex [macro_box *u_angle_ram1*] 3] + 2.0}]
set vector_left [expr {[lindex [macro_box *u_vector_ram0*] 0] - 2.0}]
set gram_top [expr {[lindex [macro_box *u_gram_ram1*] 3] + 2.0}]
set south_left [expr {[lindex [macro_box *u_angle_ram0*] 2] + 2.0}]

proc ports {args} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

set_io_pin_constraint -pin_names {core_clk fab_clk core_rst_n fab_rst_n} -region bottom:$south_left-[expr {$south_left + 4.0}] -group -order
set_io_pin_constraint -pin_names [ports s_axil_*] -region bottom:[expr {$south_left + 5.0}]-[expr {$vector_left - 14.0}]
set_io_pin_constraint -pin_names [ports scan_*] -region bottom:[expr {$vector_left - 13.0}]-$vector_left
set_io_pin_constraint -pin_names [ports fb_*] -region left:$angle_top-[expr {$die_height - 2.0}]
set_io_pin_constraint -pin_names [ports cmd_* res_*] -region top:*
set_io_pin_constraint -pin_names [ports vec_*] -region right:$gram_top-[expr {$die_height - 2.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

source [file join [file dirname [info script]] checks.tcl]
check_macros

write_db $build/floorplan.odb
