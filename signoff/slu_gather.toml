# Gather partition sign-off
include = "signoff/slu_gather.limits.toml"
design = "designs/slu_gather.json"

[files]
synth = "build/slu_gather/synth/synth.v"
def = "build/slu_gather/finish/slu_gather.def"
gds = "build/slu_gather/finish/slu_gather.gds"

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

# Committed views against the hand-off views that make abstract writes from this layout
[[rebuilt]]
committed = "views/slu_gather/*.lef"
built = "build/handoff/base/slu_gather/*.lef"

[[rebuilt]]
committed = "views/slu_gather/*.lib"
built = "build/handoff/base/slu_gather/*.lib"

# Scan shift, given the final netlist of its bad-input target with one scan input of chain 3 open
[[fault]]
name = "scan_shift_open_chain"
build = "make scan-shift-bad -o build/slu_gather/netlist/final.v -o build/slu_gather/finish/slu_gather.def -o build/slu_gather/stitch/slu_gather.odb && cp build/scan/slu_gather/shift_broken/slu_gather.v build/slu_gather/netlist/final.v"
command = "make scan-shift SCAN_LEVELS=slu_gather -o build/slu_gather/netlist/final.v -o build/slu_gather/finish/slu_gather.def -o build/slu_gather/stitch/slu_gather.odb"
says = "FAIL chain 3"
needs = ["build/slu_gather/netlist/final.v", "build/slu_gather/finish/slu_gather.def", "build/slu_gather/stitch/chains.txt"]
