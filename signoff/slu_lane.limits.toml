# Stream register file lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Bank macros, as counted for static IR drop
[power.macro_mw]
fakeram_256x64 = 1.5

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

# Frozen outline: a 2:1 rectangle at 62% utilization, 93.096 x 184.950 um
[[goal]]
figure = "die_area_um2"
min = 17200.9
max = 17235.3
