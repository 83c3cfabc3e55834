# Stream load unit, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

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

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# AXI4 read manager, from the distant memory fabric
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Descriptor port, from the adjacent stream controller
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Kernel read ports, to the abutting clusters
[[timing.port]]
name = ["krd*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# APB4 configuration and status port
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift, timed by the tester at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained rates from the workload run
[[goal]]
figure = "bench_strided_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_gather_requests_per_cycle"
min = 0.99

[[goal]]
figure = "bench_kernel_reads_per_cycle"
min = 0.99

# Frozen outline: lanes in a row along the south edge, gather partition above, 412.074 x 293.490 um
[[goal]]
figure = "die_area_um2"
min = 120818.7
max = 121060.5
