source $::env(MUG_ROOT)/flow/load.tcl
set corner [dict get {slow SS fast FF} $corners]
set work $::env(WORK)
set liberty $work/mug_${corner}_raw.lib
read_db $build/final.odb
read_spef $build/eco.spef
read_sdc $::env(SDC)

# model
# The model takes the clock insertion from the propagated tree, so each arc counts from the clock pin of the block.
write_timing_model -library_name mug_$corner -cell_name mug $liberty

# ports behind a macro
# The SRAM views are typical only. An input whose paths end at a macro pin, or an output that a macro's read data
# reaches, has arcs that rest on them, and the model marks them as estimates.
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set estimated {}
foreach pin [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -endpoints_only] {
    if {[$pin is_top_level_port]} {
        lappend estimated [get_full_name $pin]
    }
}
foreach port [get_ports -filter "direction == input" *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[$pin instance] in $macros} {
            lappend estimated [get_full_name $port]
            break
        }
    }
}
if {[llength $estimated]} {
    set note "Arcs of the ports marked estimate rest on the SRAM macros' typical-only views."
} else {
    set note "No arc starts or ends at an SRAM macro, so none rests on their typical-only views."
}
set note "Timing of mug at $corner from the routed and extracted block of run $::env(RUN), clocks propagated. $note"

set file [open $liberty]
set text [read $file]
close $file
set marked {}
foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name] && $name in $estimated} {
        lappend marked "    /* estimate: $name reaches an SRAM macro, whose view is typical only */"
    }
    if {[regexp {^  comment\s*:} $line]} {
        set line "  comment : \"$note\";"
    }
    lappend marked $line
}
set file [open $liberty w]
puts -nonewline $file [join $marked \n]
close $file
puts "liberty: $liberty, [llength $estimated] ports marked as estimates"

# flat port slacks
# Measured under the delivered budgets with their driving cells and the derates of sign-off, which is what the
# shifted model must not read better than.
read_sdc $::env(DRIVERS)
set slacks [open $work/flat_$corner.slacks w]
foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set end [dict get {input -from output -to} $direction]
    foreach side {max min} {
        set worst {}
        foreach path [find_timing_paths $end $port -path_delay $side -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $slacks [format "%s %s %s %s" $name $direction $side [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
    }
}
close $slacks
puts "liberty: flat port slacks at $corner in $work/flat_$corner.slacks"
