set limit 32.0
read_db $::env(ODB)

# Every logic cell counts, whatever its drive. Taps, fill and decap are left out.
set count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        puts "vt: [$master getName] has no threshold flavour"
        exit 1
    }
    dict incr count $vt
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {!$cells} {
    puts "vt: no cells"
    exit 1
}
dict for {vt number} $count {
    puts [format "  %-3s %7d  %5.1f%%" ${vt}VT $number [expr {100.0 * $number / $cells}]]
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
if {$share > $limit} {
    puts [format "vt: SLVT share %.1f%% is over %.0f%%" $share $limit]
    exit 1
}
puts [format "vt: pass, SLVT %.1f%% of %d cells" $share $cells]
