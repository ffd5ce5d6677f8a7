read_db $::env(ODB)
set block [ord::get_db_block]

# Tap and filler cells have no Liberty view and carry no signal, so the simulation netlist leaves them out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(OUT)/mug.v
puts "netlist: [llength [$block getInsts]] instances, [llength $physical] masters without signals left out"
