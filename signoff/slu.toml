# Top level sign-off
include = ["signoff/slu.limits.toml", "signoff/slu_power.toml"]
design = "designs/slu.json"
patience = 3

[files]
synth = "build/slu/synth/synth.v"
def = "build/slu/finish/slu.def"
gds = "build/slu/finish/slu.gds"

[[mode]]
name = "func"
sdc = ["constraints/slu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slu.sdc"]

[[macro]]
name = "slu_lane"
lef = "build/slu_lane/abstract/slu_lane.lef"
gds = "build/slu_lane/finish/slu_lane.gds"
lib = { slow = "build/slu_lane/abstract/slu_lane_slow.lib", fast = "build/slu_lane/abstract/slu_lane_fast.lib", typical = "build/slu_lane/abstract/slu_lane_typical.lib" }

[[macro]]
name = "slu_gather"
lef = "build/slu_gather/abstract/slu_gather.lef"
gds = "build/slu_gather/finish/slu_gather.gds"
lib = { slow = "build/slu_gather/abstract/slu_gather_slow.lib", fast = "build/slu_gather/abstract/slu_gather_fast.lib", typical = "build/slu_gather/abstract/slu_gather_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan data in functional mode, registered beside the pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[coverage.exclude]]
module = "slu_lane_bank"
text = ["if (buffer_push) begin", "if (buffer_pop) begin", "if (buffer_push & ~buffer_pop) begin", "end else if (buffer_pop & ~buffer_push) begin", "claim_macro_q <= from_front ? front_macro"]
reason = "In the base revision the staging head is written in the cycle after it loads, because every read that needs its macro in that cycle loses to the claim and no retry meets a write (assertions claim_matches_head and retry_meets_write). No word is pushed behind the head, and the claim never comes from the staging slots or the input register. Only the late change uses this logic."

[[coverage.exclude]]
module = "slu_gather_addrgen"
text = ["default: begin"]
reason = "The state register takes only its seven coded values from reset on, so no input reaches the unused eighth code."
