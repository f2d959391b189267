include = "signoff/pdcr_slice_d.limits.toml"
design = "build/stepping_e/designs/pdcr_slice.json"

[files]
synth = "build/stepping_e/pdcr_slice/1_synth.v"
def = "build/stepping_e/pdcr_slice/6_final.def"
gds = "build/stepping_e/pdcr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcr_slice.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["build/stepping_e/rtl/sram/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement, and the RTL ties scan_out low"

# port budgets of the partition, derived in the implementation plan (Partition budgets)
# the data inputs' hold budget (plan, Partition budgets): the top delivers them at least 60 ps after the
# slice's mean clock arrival at FF, and the slice's constraints count on 40 ps of that
[[timing.port]]
name = ["rst_n", "samp_*", "tap_*", "phase_*", "cr_start", "cfg_*"]
modes = ["func"]
input_pct = [4.6, 60.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["eq_*", "wsum_*", "sym_*"]
modes = ["func"]
output_pct = [0.0, 60.0]
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 80.0]
load_ff = 4.0

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "samp_*", "tap_*", "phase_*", "cr_start", "cfg_*"]
modes = ["shift"]
input_ns = [0.041, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

