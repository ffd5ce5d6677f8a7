set limit 24
set units [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : {u_recon u_gram u_inv}}]
read_db $::env(ODB)
set block [ord::get_db_block]

# Loads are counted at every cell input that the register reaches through buffers and inverters, scan inputs included.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [loads [$output getNet]]
                }
            }
        } else {
            incr count
        }
    }
    return $count
}

set registers 0
set worst {}
set over {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $units [lindex [split $name /] 0]] < 0} continue
    set fanout 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr fanout [loads [$iterm getNet]]
        }
    }
    incr registers
    lappend worst [list $fanout $name]
    if {$fanout > $limit} {
        lappend over "$fanout $name"
    }
}
if {!$registers} {
    puts "fanout: no register found in $units"
    exit 1
}

set worst [lsort -integer -decreasing -index 0 $worst]
puts "fanout: $registers registers in $units, limit $limit"
foreach entry [lrange $worst 0 [expr {max(9, [llength $over] - 1)}]] {
    puts [format "  %4d  %s" {*}$entry]
}
if {[llength $over]} {
    puts "fanout: [llength $over] registers over $limit"
    exit 1
}
puts "fanout: pass, worst [lindex $worst 0 0]"
