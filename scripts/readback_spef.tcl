set views $::env(VIEWS)
set out $::env(OUT)
foreach library $::env(LIBRARIES) {
    read_liberty $library
}

# netlist with supplies
read_verilog $views/mug_pg.v
link_design mug
set supplies [llength [get_ports -quiet {VDD VSS}]]
puts "readback: netlist with supplies, [llength [get_cells *]] instances, $supplies supply ports"

# parasitics against the netlist without supplies
read_verilog $views/mug.v
link_design mug
puts "readback: netlist, [llength [get_cells *]] instances, [llength [get_nets *]] nets"
read_spef $views/mug.spef
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set file [open $out/annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "readback: spef FAIL, no annotation report"
    exit 1
}

# A driver without a load has no net in the SPEF: the clock tree's dummy loads and the unread inputs.
set loaded {}
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [lindex [get_pins -quiet $name] 0]
    set net [expr {$pin ne "" ? [$pin net] : [lindex [get_nets -quiet $name] 0]}]
    if {$net in {"" NULL}} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
        lappend loaded $name
    }
}
if {$partial || [llength $loaded]} {
    puts "readback: spef FAIL, [llength $loaded] loaded drivers unannotated and $partial partly annotated: [lrange $loaded 0 9]"
    exit 1
}
puts "readback: spef, every loaded net annotated, $unannotated drivers unannotated, none with a load"
exit [expr {$supplies == 2 ? 0 : 1}]
