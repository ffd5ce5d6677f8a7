yosys -import

read_verilog -defer $::env(NETLIST_IN)
hierarchy -top $::env(DESIGN_NAME)

# Flops that were rebuilt after naming in synthesis lost their names, so each
# takes back the register name that it carries from the canonicalize step.
foreach path [tee -q -s result.string select -list a:register] {
  set slash [string first / $path]
  set module [string range $path 0 [expr {$slash - 1}]]
  set cell [string range $path [expr {$slash + 1}] end]
  set name [rtlil::get_attr -string $module $cell register]
  if {[lindex [split $cell \$] 0] ne [lindex [split $name \$] 0]} {
    yosys cd $module
    yosys rename $cell $name
    yosys cd
  }
}
setattr -unset register

write_verilog -nohex -nodec $::env(NETLIST_OUT)
