/^module mug / { header = 1 }
header && /^ (input|output|inout) / { sub(/;$/, ""); declarations[++count] = $0; name = $NF; ports[count] = name }
header && /^ wire / { exit }
END {
    printf "module mug_wrapper (%s", ports[1]
    for (index_ = 2; index_ <= count; index_++) printf ",\n    %s", ports[index_]
    print ");"
    for (index_ = 1; index_ <= count; index_++) print declarations[index_] ";"
    printf " mug u_mug (.%s(%s)", ports[1], ports[1]
    for (index_ = 2; index_ <= count; index_++) printf ",\n    .%s(%s)", ports[index_], ports[index_]
    print ");"
    print "endmodule"
}
