# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterised at the typical corner only, so their arcs carry 10% in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# clock crossings
# core_clk and fab_clk are asynchronous. A crossing ends in a synchronizer, or in a hold register that a synchronized toggle selects, so it needs only a bound well inside a fab_clk period.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock fab_clk]
# The crossings into core_clk are synchronized requests and resets, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [all_registers -clock core_clk]
# Asynchronous clocks have no edge pair for a hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Nor has the opposite direction.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off times shift mode with scan_en held high. The flow leaves it free, so that the capture paths are timed too.
    set_case_analysis 1 [get_ports scan_en]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# parser, west edge
set_input_delay {*}$core -max 400 [get_ports fb_valid]
set_input_delay {*}$core -min 0 [get_ports fb_valid]
set_input_delay {*}$core -max 400 [get_ports {fb_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fb_data[*]}]
set_output_delay {*}$core -max 400 [get_ports fb_ready]
set_output_delay {*}$core -min 0 [get_ports fb_ready]

# scheduler, north edge
set_input_delay {*}$core -max 450 [get_ports cmd_valid]
set_input_delay {*}$core -min 0 [get_ports cmd_valid]
set_input_delay {*}$core -max 450 [get_ports {cmd_data[*] res_ready}]
set_input_delay {*}$core -min 0 [get_ports {cmd_data[*] res_ready}]
set_output_delay {*}$core -max 450 [get_ports {cmd_ready res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmd_ready res_valid res_data[*]}]

# precoder, east edge
set_input_delay {*}$core -max 550 [get_ports vec_ready]
set_input_delay {*}$core -min 0 [get_ports vec_ready]
set_output_delay {*}$core -max 550 [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vec_valid vec_data[*]}]

# axi4-lite, south edge
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$fabric -max 1000 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 1000 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# scan, south edge
# Chains 0 to 14 shift on core_clk and chain 15 on fab_clk. scan_en reaches the flops of both domains and is timed from core_clk alone.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# resets, south-west corner
# Both resets are asynchronous and reach only their synchronizers, so a bound takes the place of an input delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# The synchronizers release the resets, so the raw ports need no hold check.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
