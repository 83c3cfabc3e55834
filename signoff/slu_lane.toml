# Lane partition sign-off
include = "signoff/slu_lane.limits.toml"
design = "designs/slu_lane.json"

[files]
synth = "build/slu_lane/synth/synth.v"
def = "build/slu_lane/finish/slu_lane.def"
gds = "build/slu_lane/finish/slu_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/slu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slu_lane.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Macros of the other levels, which the top-level testbench simulates too
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Record lengths run from 1 to 64, and the lane keeps the length minus one in six bits, so the top bit of
# fill_length changes nothing that the lane stores
[[allow]]
what = "unread_input"
names = ["fill_length[6]"]
reason = "legal lengths are 1 to 64, and the lane uses only the length minus one, which fits in six bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Kernel read port: the top's 300 ps plus its port buffer and wire
[[timing.port]]
name = ["krd_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Registered partition ports, with a register beside the pin on both sides
[[timing.port]]
name = ["dist_*", "fill_*", "rst_core_n", "scan_in*", "scan_out*"]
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
module = "slu_lane_bank"
text = ["if (buffer_push) begin", "if (buffer_pop) begin", "if (buffer_push & ~buffer_pop) begin", "end else if (buffer_pop & ~buffer_push) begin", "claim_macro_q <= from_front ? front_macro"]
reason = "In the base revision the staging head is written in the cycle after it loads, because every read that needs its macro in that cycle loses to the claim and no retry meets a write (assertions claim_matches_head and retry_meets_write). No word is pushed behind the head, and the claim never comes from the staging slots or the input register. Only the late change uses this logic."
