# continued lines
/\\$/ { sub(/\\$/, ""); command = command $0 " "; next }
{ command = command $0 }

command ~ /^(create_clock|set_clock_uncertainty|set_propagated_clock|set_(input|output)_delay|set_load|set_driving_cell) / ||
    command ~ /^set_case_analysis .*get_ports/ {
    print command
}

# Exceptions that name only ports and clocks, such as the bound on the asynchronous resets, apply at the block's pins.
command ~ /^set_(false_path|max_delay|min_delay|multicycle_path)/ && command !~ /get_(cells|pins|nets)/ {
    gsub(/  +/, " ", command)
    print command
}

{ command = "" }
