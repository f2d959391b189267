include = "signoff/pdcr_top.limits.toml"
design = "build/stepping_b/design.json"

[files]
synth = "build/stepping_b/pdcr_top/1_synth_eco.v"
def = "build/stepping_b/pdcr_top/6_final.def"
gds = "build/stepping_b/pdcr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcr_top.sdc"]

[[macro]]
name = "pdcr_slice"
lef = "build/stepping_b/pdcr_slice/final_views/pdcr_slice.lef"
gds = "build/stepping_b/pdcr_slice/6_final.gds"
lib = { slow = "build/stepping_b/pdcr_slice/final_views/pdcr_slice_slow.lib", typical = "build/stepping_b/pdcr_slice/final_views/pdcr_slice_typical.lib", fast = "build/stepping_b/pdcr_slice/final_views/pdcr_slice_fast.lib" }
report = "build/signoff/pdcr_slice_b/report.json"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/macros/fakeram_256x64.lib" }
model = ["build/stepping_b/rtl/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["build/stepping_b/rtl/sram/fakeregfile_64x64.v"]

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

# stepping B is stepping A's routed top over stepping B's slices, with the cross step and the CTRL bit
# patched in; floorplan, macros, power grid and clock tree stay as they are. Left out of keep: netlist
# and logic, which the change itself alters; base_layers, since new cells stand where fill stood; and
# layers, since the changed nets run on M2 to M7 beside the power straps, which grid and ir judge instead
[frozen]
start = "build/pdcr_top/6_final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = [
  "_47251_", "_47252_", "_47257_", "_47258_", "_47263_", "_47264_", "_47269_", "_47270_", "_47271_",
  "_47272_", "_47273_", "_47274_", "u_regs.u_control.pre_derot$_SDFFE_PP0P_",
  "u_taps.shift_cross[4]$_DFF_P__18"
]
reason = "u_regs.u_control.pre_derot is the new CTRL register on an existing clock leaf, and the other cells formed the old cross step and read-back logic, removed once the patch left them driving nothing"

# at most 2% of the top's 47,375 cells added or moved
[[goal]]
figure = "cells_added"
max = 940

[[goal]]
figure = "cells_moved"
max = 940

# hand-off views of release 1.0
[[rebuilt]]
committed = "views/release-1.0/stepping_b/pdcr_top/*.lef"
built = "build/handoff/stepping_b/pdcr_top/*.lef"

[[rebuilt]]
committed = "views/release-1.0/stepping_b/pdcr_top/*.lib"
built = "build/handoff/stepping_b/pdcr_top/*.lib"

[[rebuilt]]
committed = "views/release-1.0/stepping_b/pdcr_top/*.sdc"
built = "build/handoff/stepping_b/pdcr_top/*.sdc"
