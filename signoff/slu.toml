# Top level sign-off
include = "signoff/slu.limits.toml"
design = "designs/slu.json"
patience = 3

[files]
synth = "build/slu/synth/synth.v"
def = "build/slu/place/slu.def"

[[mode]]
name = "func"
sdc = ["constraints/slu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slu.sdc"]

[[macro]]
name = "slu_lane"
lef = "build/slu_lane/abstract/slu_lane.lef"
lib = { slow = "build/slu_lane/abstract/slu_lane_slow.lib", fast = "build/slu_lane/abstract/slu_lane_fast.lib", typical = "build/slu_lane/abstract/slu_lane_typical.lib" }

[[macro]]
name = "slu_gather"
lef = "build/slu_gather/abstract/slu_gather.lef"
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
