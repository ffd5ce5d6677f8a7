include = "signoff/mug.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after placement"

# The scan pins are static in functional mode, where the SDC times them at half a period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ports that the interface specification leaves unread or fixed
[[allow]]
what = "unread_input"
names = ["cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]"]
reason = "command bits 19:12 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]",
         "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
         "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
         "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the only writable register, ACTION, uses data bits 1:0 under strobe 0"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 is always low"

# clock-domain crossings, all in the register unit
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.action_ack", "u_regs.action_request", "u_regs.core_running", "u_regs.status_toggle"]
reason = "the action handshake, the status toggle and each domain's running flag cross as single levels into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.first_stage", "u_core_rst_sync.reset_n"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.first_stage", "u_fab_rst_sync.reset_n"]
reason = "the fab reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.fab_running"]
reason = "the fab domain's running flag reaches the core only through the synchronizer of the action handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
to = ["u_regs.status_shadow"]
reason = "the status words have no reset and load only at a refresh, 8 core cycles apart and at least 9 after a core reset begins, while the fab side takes them on the synchronized toggle edge at most 6 ns after the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.action_bits"]
to = ["u_regs.clear_header_errors", "u_regs.clear_rejected"]
reason = "the action bits have no reset and load only as a request rises, at least 4 fab cycles after the previous request fell, and the core samples them only on its synchronized request, which passes a fall within 3 core cycles"
