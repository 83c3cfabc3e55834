# Gather partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Index buffer and reorder buffer macros, as counted for static IR drop
[power.macro_mw]
fakeram7_128x64 = 1.0
fakeregfile_128x64 = 1.5

# Core clock at 1.35 GHz in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Scan shift runs the core clock port at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Frozen outline at 64% utilization, 191.052 x 53.730 um
[[goal]]
figure = "die_area_um2"
min = 10254.9
max = 10275.5
