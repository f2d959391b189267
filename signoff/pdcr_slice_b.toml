include = "signoff/pdcr_slice.limits.toml"
design = "build/stepping_b/designs/pdcr_slice.json"

[files]
synth = "build/stepping_b/pdcr_slice/1_synth_eco.v"
def = "build/stepping_b/pdcr_slice/6_final.def"
gds = "build/stepping_b/pdcr_slice/6_final.gds"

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
model = ["build/stepping_b/rtl/sram/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement, and the RTL ties scan_out low"

# stepping B is stepping A's routed slice with the new input pin, its register and the derotator's phase
# select patched in; floorplan, SRAMs, power grid and clock tree stay as they are. Left out of keep:
# netlist and logic, which the change itself alters; pin_order, since wsum_valid now follows the new pin
# where it followed cfg_window[5], while pins holds every other pin's shape and place; base_layers, since
# new cells stand where fill stood; and layers, since the changed nets run on M2 to M6 beside the power
# straps, which grid and ir judge instead
[frozen]
start = "build/pdcr_slice/6_final.def"
keep = ["outline", "ports", "pins", "placement", "clock_tree"]
except = [
  "cfg_pre_derot",
  "_26367_", "_26370_", "_26371_", "_26372_", "_26373_", "_26374_", "_26375_", "_26377_", "_26385_",
  "_26386_", "_26387_", "_26388_", "_26389_", "_26390_", "_26391_", "_26392_", "_26393_", "_26401_",
  "_26402_", "_26403_", "_26404_", "_26405_", "_26406_", "_26407_", "_26408_", "_26409_", "_26410_",
  "_26418_", "_26419_", "_26420_", "_26421_", "_26422_", "_26423_", "_26424_", "_26426_", "_26427_",
  "_26428_", "_26429_", "_26430_", "_26431_", "_26432_", "_26434_", "_26435_", "_26436_", "_26437_",
  "_26438_", "_26439_", "_26440_", "_26441_", "_26442_", "_26443_", "_26444_", "_26445_", "_26446_",
  "_26447_", "_26448_", "_26449_", "_26450_", "_26451_", "_26452_", "_26453_", "_26454_", "_26455_",
  "_26456_", "_26457_", "_33293_", "_33294_", "_33295_", "_33296_", "_33297_", "_33298_", "_33299_",
  "_33300_", "_33301_", "_33302_", "_33303_", "_33304_", "_33305_", "_33306_", "_33307_", "_33308_",
  "_33309_", "_33310_", "_33311_", "_33312_", "_33313_", "_33314_", "_33315_", "_33316_", "_33317_",
  "_33318_", "_33319_", "_33320_", "_33321_", "_33322_", "_33323_", "_33324_", "pre_derot_q$_DFF_P_",
  "rebuffer489", "rebuffer490", "remap504", "remap505", "remap507"
]
reason = "cfg_pre_derot is the new input in the place that the floorplan kept free for it, pre_derot_q is the new register on an existing clock leaf, and the other cells formed the old phase table look-up, removed once the patch left them driving nothing"

# at most 2% of the slice's 18,082 cells added or moved
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_moved"
max = 360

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

# hand-off views of release 1.0
[[rebuilt]]
committed = "views/release-1.0/stepping_b/pdcr_slice/*.lef"
built = "build/handoff/stepping_b/pdcr_slice/*.lef"

[[rebuilt]]
committed = "views/release-1.0/stepping_b/pdcr_slice/*.lib"
built = "build/handoff/stepping_b/pdcr_slice/*.lib"

[[rebuilt]]
committed = "views/release-1.0/stepping_b/pdcr_slice/*.sdc"
built = "build/handoff/stepping_b/pdcr_slice/*.sdc"
