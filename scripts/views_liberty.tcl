source $::env(MUG_ROOT)/flow/load.tcl
set corner [dict get {slow SS fast FF} $corners]
set views $::env(VIEWS)
set liberty $views/mug_$corner.lib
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
set note "Timing of mug at $corner from the routed and extracted block of run $::env(RUN), clocks propagated, no derates. $note"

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
