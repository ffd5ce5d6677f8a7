read_db $::env(ODB)

# The grid is hidden, so that the placement shows.
set hidden {}
foreach control {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 0.05 {*}$hidden $::env(PNG)
