kind = "block"
kit = "asap7"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# top share of the 3% rail drop
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# functional ports
[[timing.port]]
name = ["samp_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "throughput_gbd"
value = "bench_symbols_per_cycle / period_clk_ns"
min = 4.5

# outline from the slices, the 8 um channels and the spine, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 54500

# stepping D: the top's own logic power (all but its slices and the SRAMs'
# fixed 3 mW each) at least 10% below stepping C's 7.651 mW
# (47.719 - 40.068 mW) in stepping C's workload
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 6.88
