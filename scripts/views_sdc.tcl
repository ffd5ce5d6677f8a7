source $::env(MUG_ROOT)/flow/load.tcl
set mode $::env(SIGNOFF_MODE)
set corner [dict get {slow SS fast FF} $corners]
set out $::env(OUT)
read_db $build/final.odb
read_spef $build/eco.spef
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc

write_sdc -no_timestamp -digits 4 $out/${mode}_$corner.sdc

# port slacks under the project's budgets
# The hand-off SDC counts from the clock pins, and views.sh tightens any port budget there that reads better than these.
set slacks [open $out/${mode}_$corner.reference w]
foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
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
        puts $slacks [format "%s %s %s %s" [get_full_name $port] $direction $side [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
    }
}
close $slacks

# reference arrivals
# The timer starts an input delay at the reference register's clock arrival and ends an output delay there: the late
# arrival for setup and the early one for hold, both derated. These are the numbers that the hand-off SDC adds.
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so with scan_en held high the shift mode's
# mean would leave out every gated register. The tree is the same in every mode, so the references are measured with
# scan_en free. Sign-off's shift references are those of its functional mode too.
unset_case_analysis [get_ports scan_en]
set offsets [open $out/${mode}_$corner.offsets w]
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set pin [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        dict for {found time} [::clock_arrival::edges $vertex rise $side] {
            lassign $found name scene edge
            if {$name eq $clock && $edge eq "rise"} {
                puts $offsets [format "%s %s %.4f %s" $clock $side [sta::time_sta_ui $time] [sta::get_full_name $pin]]
            }
        }
    }
}
close $offsets
puts "sdc: $mode at $corner, reference arrivals in $out/${mode}_$corner.offsets"
