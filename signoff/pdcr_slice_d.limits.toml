kind = "block"
kit = "asap7"

# twice the planned 25,000 cells
cells = 50000

[limits]
# partition share of the 3% rail drop
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 2.5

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

# outline at 46% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7200

# stepping D: the slice's own logic power (all but the SRAMs' fixed 2.5 mW
# each) at least 10% below stepping C's 3.502 mW (8.517 - 5.015 mW) in
# stepping C's workload
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 3.15
