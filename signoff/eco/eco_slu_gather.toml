# Gather partition sign-off, late change
include = "signoff/slu_gather.limits.toml"
name = "eco_slu_gather"
design = "designs/eco/slu_gather.json"

# The partition is the base one as routed and filled, judged with the changed lanes in its bench. The start is
# the base partition before fill, so that the final layout differs from it by the fill alone.
[files]
synth = "build/slu_gather/synth/synth.v"
def = "build/slu_gather/finish/slu_gather.def"
gds = "build/slu_gather/finish/slu_gather.gds"

[frozen]
start = "build/slu_gather/route/slu_gather.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the late change is made inside the lane partition alone, and the gather partition is delivered as built"

# The late change adds or moves no cell of this level
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/slu_gather.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slu_gather.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Macros of the other levels, which the top-level testbench simulates too
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ARVALID: the top's 400 ps plus its reset gate, port buffer and wire
[[timing.port]]
name = ["m_axi_arvalid"]
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# AXI read port: the top's 400 ps plus its port buffer and wire
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Registered partition ports, with a register beside the pin on both sides
[[timing.port]]
name = ["cmd_*", "beat_*", "rst_core_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clock and scan enable in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[coverage.exclude]]
module = "slu_gather_addrgen"
text = ["default: begin"]
reason = "The state register takes only its seven coded values from reset on, so no input reaches the unused eighth code."

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen*", "m_axi_arsize*", "m_axi_arburst*"]
reason = "every read is one aligned 64-byte beat: the address's low six bits are zero, ARLEN is 0, ARSIZE is 6 and ARBURST is INCR"

[[allow]]
what = "unread_input"
names = ["cmd_base[0]", "cmd_base[1]", "cmd_base[2]", "cmd_stride[0]", "cmd_stride[1]", "cmd_stride[2]", "m_axi_rlast"]
reason = "bases and strides are whole words, so the sequencer's checks leave their byte bits zero, and every burst is one beat, so RLAST carries nothing"

# Committed views against the late change's hand-off views, which are the base partition's
[[rebuilt]]
committed = "views/slu_gather/*.lef"
built = "build/handoff/eco/slu_gather/*.lef"

[[rebuilt]]
committed = "views/slu_gather/*.lib"
built = "build/handoff/eco/slu_gather/*.lib"
