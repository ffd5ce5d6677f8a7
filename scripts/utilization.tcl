set target 53.0
set tolerance 0.5
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Standard cells after scan replacement and the macros, over the core. Taps are shown apart.
set cells 0.0
set macros 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "utilization: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2" $cells $macros $taps $core_area]
puts [format "utilization: %.2f%% (%.2f%% with taps), target %.1f%%" $utilization \
    [expr {100.0 * ($cells + $macros + $taps) / $core_area}] $target]
if {abs($utilization - $target) > $tolerance} {
    puts "utilization: off target by more than $tolerance points"
    exit 1
}
puts "utilization: pass"
