# register arrays
# Arrays of registers are mapped to one flop word per element here, before
# synthesis can widen them into a single memory word and lose the element index.
# Address ports are first cut to the array size as the normal memory flow does,
# so that an index beyond the array wraps there too.
wreduce {t:$memwr_v2} {t:$memrd_v2} {t:$meminit_v2}
memory_collect
memory_map

# flops by bit
# Every flop keeps its own cell and carries the name of its register bit, so
# that the netlist pairs one to one with the RTL. The keep also stops merging
# of registers that the RTL copies on purpose. The reset synchronizers are left
# to the normal flow, which gives them the names that placement looks up.
techmap -map +/techmap.v {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce}
setattr -set keep 1 {t:$_*DFF*}
yosys rename -wire {t:$_*DFF*}
foreach path [tee -q -s result.string select -list {t:$_*DFF*}] {
  set slash [string first / $path]
  set module [string range $path 0 [expr {$slash - 1}]]
  set cell [string range $path [expr {$slash + 1}] end]
  if {[string index $cell 0] ne "\$"} {
    rtlil::set_attr -string $module $cell register $cell
  }
}
