source [file join [file dirname [info script]] load.tcl]
read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The platform's scan_replace fails on ASAP7, so each DFFHQN is swapped for the SDFH of the same drive by hand.
# The new cell keeps the old name and nets. SI stays open until the chains are stitched after placement.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $cell]} {
            lappend kept $cell
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}

# Only the reset synchronizers, which clear asynchronously, may stay plain flops.
set foreign [lsort -unique [lsearch -all -inline -not -regexp $kept {^DFFASRHQNx1_ASAP7_75t_}]]
if {[llength $foreign]} {
    error "flops with no scan twin: $foreign"
}
puts "scan: $replaced flops replaced, [llength $kept] reset synchronizer flops kept"

write_db $build/scan_replace.odb
