source [file join [file dirname [info script]] load.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "droute"}]
read_stage $stage

# extraction of a routed database, before the ECO stage (droute) and after it (eco)
# The routing layers keep the technology's own resistance here: flow/load.tcl's read_mode sets the platform's
# per-micron estimates on the same layers, so extraction runs before any mode is read, in a session of its own.
# The technology LEF gives the cuts no resistance, so each cut layer takes the platform's value per cut
# ($platform/setRC.tcl, given there in kilohms; V9, which it leaves out, takes V8's). The session writes no
# database: extraction drops the router's patches from the one in memory.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "extract: $build/$stage.spef"
