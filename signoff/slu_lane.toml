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

# Committed views against the hand-off views that make abstract writes from this layout
[[rebuilt]]
committed = "views/slu_lane/*.lef"
built = "build/handoff/base/slu_lane/*.lef"

[[rebuilt]]
committed = "views/slu_lane/*.lib"
built = "build/handoff/base/slu_lane/*.lib"

# Own checks, each given the input of its bad-input target in place of the built file
[[fault]]
name = "check_targets_slvt"
build = "make check-targets-bad && cp build/checks/bad/slu_lane.def build/slu_lane/finish/slu_lane.def"
command = "make check-targets"
says = "FAIL slvt_slu_lane"
needs = ["build/slu_lane/finish/slu_lane.def", "build/slu_gather/finish/slu_gather.def", "build/slu/finish/slu.def", "build/slu_lane/scan_swap/slu_lane.def", "build/slu_gather/scan_swap/slu_gather.def"]

[[fault]]
name = "clock_report_weak_tree"
build = "make clock-report-bad && cp build/checks/bad/clock/slu_lane.def build/slu_lane/finish/slu_lane.def"
command = "make clock-report-slu_lane-func"
says = "FAIL clock_pin_slew"
needs = ["build/slu_lane/finish/slu_lane.def", "build/slu_lane/finish/slu_lane.spef"]

# The make options -o keep the layout stages that the checks depend on from being rebuilt in the copy
[[fault]]
name = "check_floorplan_turned_macros"
build = "make check-floorplan-bad -o build/slu_lane/place/slu_lane.odb && cp build/flow_check/slu_lane_bad.def build/slu_lane/place/slu_lane.def"
command = "make check-floorplan -o build/slu_lane/place/slu_lane.odb -o build/slu_gather/place/slu_gather.odb -o build/slu/place/slu.odb"
says = "FAIL macro_columns"
needs = ["build/slu_lane/place/slu_lane.def", "build/slu_gather/place/slu_gather.def", "build/slu/place/slu.def", "build/slu_lane/scan_swap/slu_lane.def", "build/slu_gather/scan_swap/slu_gather.def", "build/slu/scan_swap/slu.def"]

[[fault]]
name = "check_routed_violations"
build = "make check-routed-bad -o build/slu_lane/finish/slu_lane.odb && cp build/routed_check/slu_lane/route/reports/summary.txt build/slu_lane/route/reports/summary.txt && cp build/routed_check/slu_lane/finish/reports/summary.txt build/slu_lane/finish/reports/summary.txt"
command = "make check-routed -o build/slu_lane/finish/slu_lane.odb -o build/slu_gather/finish/slu_gather.odb -o build/slu/finish/slu.odb"
says = "FAIL slu_lane:routing"
needs = ["build/slu_lane/finish/slu_lane.def", "build/slu_gather/finish/slu_gather.def", "build/slu/finish/slu.def"]

[[fault]]
name = "xprop_unreset_half"
build = "make xprop-bad -o build/slu_lane/synth/synth.v -o build/slu_gather/synth/synth.v -o build/slu/synth/synth.v && cp build/xprop/bad/slu_lane.v build/slu_lane/synth/synth.v"
command = "make xprop-slu_lane-netlist -o build/slu_lane/synth/synth.v -o build/slu_gather/synth/synth.v -o build/slu/synth/synth.v"
says = "xprop: krd_half is unknown"
needs = ["build/slu_lane/synth/synth.v", "build/slu_gather/synth/synth.v", "build/slu/synth/synth.v"]

# The copy holds no sign-off parasitics, so the check is pointed at the flow's own extraction
[[fault]]
name = "clock_slew_weak_tree"
build = "make clock-slew-weak SIGNOFF_RUN=build/checks/no_run/%s && cp build/checks/bad/slew/slu_lane.def build/slu_lane/finish/slu_lane.def"
command = "make clock-slew LEVELS=slu_lane SIGNOFF_RUN=build/checks/no_run/%s"
says = "FAIL clock_slew/func/SS"
needs = ["build/slu_lane/finish/slu_lane.def", "build/slu_lane/finish/slu_lane.spef"]
