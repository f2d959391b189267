include = "signoff/pdcr_top_d.limits.toml"
design = "build/stepping_e/design.json"

[files]
synth = "build/stepping_e/pdcr_top/1_synth.v"
def = "build/stepping_e/pdcr_top/6_final.def"
gds = "build/stepping_e/pdcr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcr_top.sdc"]

[[macro]]
name = "pdcr_slice"
lef = "build/stepping_e/pdcr_slice/final_views/pdcr_slice.lef"
gds = "build/stepping_e/pdcr_slice/6_final.gds"
lib = { slow = "build/stepping_e/pdcr_slice/final_views/pdcr_slice_slow.lib", typical = "build/stepping_e/pdcr_slice/final_views/pdcr_slice_typical.lib", fast = "build/stepping_e/pdcr_slice/final_views/pdcr_slice_fast.lib" }
report = "build/signoff/pdcr_slice_e/report.json"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/macros/fakeram_256x64.lib" }
model = ["build/stepping_e/rtl/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["build/stepping_e/rtl/sram/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits 31 to 18 of a written word, so the specification leaves them unstored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement, and the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through a two-flop synchronizer in their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from their pins during scan test"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request", "u_regs.u_port.u_handshake.clear", "u_regs.u_port.u_handshake.clear_ack", "u_regs.u_link.core_ack", "u_regs.u_link.u_handshake.clear", "u_regs.u_link.u_handshake.clear_ack"]
reason = "request, acknowledge and the reset handshake's clear and acknowledge are levels that change once a transfer, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_we", "u_regs.u_port.request_addr", "u_regs.u_port.request_wdata", "u_regs.u_link.core_rdata"]
reason = "held while the request or acknowledge that enables their capture passes its synchronizer"

