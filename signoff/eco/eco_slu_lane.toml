# Lane partition sign-off, late change
include = "signoff/slu_lane.limits.toml"
name = "eco_slu_lane"
design = "designs/eco/slu_lane.json"

[files]
synth = "build/eco/slu_lane/synth/synth.v"
def = "build/eco/slu_lane/finish/slu_lane.def"
gds = "build/eco/slu_lane/finish/slu_lane.gds"

# The change starts from the base lane as routed. Outline, pins and the clock tree stay; the new flops join
# leaves of the tree.
[frozen]
start = "build/slu_lane/finish/slu_lane.def"
keep = ["outline", "pins", "pin_order", "clock_tree"]
except = ["u_bank*.refusal_q*", "u_bank*.behind_valid_q*", "u_bank*.behind_macro_q*"]
reason = "the late change adds a refusal count and a claim for the entry behind the head to every bank, and these flops join existing clock leaves of their bank"

# At most 300 cells of the lane added or moved, by the specification's section Bank collisions in the late change
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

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
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the change's flops are put into those chains"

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

# Committed views of the changed lane against the hand-off views that make handoff writes from its layout
[[rebuilt]]
committed = "views/eco/slu_lane/*.lef"
built = "build/handoff/eco/slu_lane/*.lef"

[[rebuilt]]
committed = "views/eco/slu_lane/*.lib"
built = "build/handoff/eco/slu_lane/*.lib"

# Own checks of the late change. The make options -o keep the layout stages and netlists that the checks depend
# on from being rebuilt in the copy.
[[fault]]
name = "eco_budget_turned_cells"
build = "make eco-budget-bad -o build/slu_lane/finish/slu_lane.def -o build/eco/slu_lane/finish/slu_lane.def && cp build/eco/budget_check/slu_lane.def build/eco/slu_lane/finish/slu_lane.def"
command = "make eco-budget -o build/slu_lane/finish/slu_lane.def -o build/eco/slu_lane/finish/slu_lane.def"
says = "FAIL eco_budget"
needs = ["build/slu_lane/finish/slu_lane.def", "build/eco/slu_lane/finish/slu_lane.def"]

# The copy holds no sign-off parasitics, so the check is pointed at the flow's own extraction
[[fault]]
name = "clock_slew_eco_weak_tree"
build = "make clock-slew-eco-bad SIGNOFF_RUN=build/checks/no_run/%s && cp build/checks/bad/eco/slew/slu_lane.def build/eco/slu_lane/finish/slu_lane.def"
command = "make clock-slew-eco SIGNOFF_RUN=build/checks/no_run/%s"
says = "FAIL clock_slew/func/SS"
needs = ["build/eco/slu_lane/finish/slu_lane.def", "build/eco/slu_lane/finish/slu_lane.spef"]

[[fault]]
name = "eco_scan_shift_open_chain"
build = "make eco-scan-shift-bad -o build/eco/slu_lane/netlist/final.v -o build/eco/slu_lane/finish/slu_lane.def && cp build/eco/scan/slu_lane/shift_broken/slu_lane.v build/eco/slu_lane/netlist/final.v"
command = "make eco-scan-shift -o build/eco/slu_lane/netlist/final.v -o build/eco/slu_lane/finish/slu_lane.def"
says = "FAIL chain 2"
needs = ["build/eco/slu_lane/netlist/final.v", "build/eco/slu_lane/finish/chains.txt", "build/eco/slu_lane/finish/slu_lane.def"]

[[fault]]
name = "equivalence_eco_swapped_gate"
build = "make equivalence-eco-bad -o build/eco/slu_lane/netlist/final.v -o build/eco/slu_lane/synth/synth.v && cp build/eco/equivalence_bad/slu_lane/netlist/final.v build/eco/slu_lane/netlist/final.v"
command = "make equivalence-eco -o build/eco/slu_lane/netlist/final.v -o build/eco/slu_lane/synth/synth.v"
says = "equivalence: slu_lane exit 1"
needs = ["build/eco/slu_lane/netlist/final.v", "build/eco/slu_lane/synth/synth.v", "build/eco/slu_lane/synth/stages/adders.v", "build/eco/slu_lane/synth/stages/cells.v", "build/eco/slu_lane/synth/stages/clean.v", "build/eco/slu_lane/synth/stages/filled.v", "build/eco/slu_lane/synth/stages/gathered.v", "build/eco/slu_lane/synth/stages/mapped.v", "build/eco/slu_lane/synth/stages/merged.v", "build/eco/slu_lane/synth/stages/sized.v", "build/eco/slu_lane/synth/stages/sums.v", "build/eco/slu_lane/synth/stages/swept.v", "build/eco/slu_lane/synth/stages/tidied.v"]

[[fault]]
name = "check_targets_eco_slvt"
build = "make check-targets-eco-bad && cp build/checks/bad/eco/slu_lane.def build/eco/slu_lane/finish/slu_lane.def"
command = "make check-targets-eco"
says = "FAIL slvt_slu_lane"
needs = ["build/eco/slu_lane/finish/slu_lane.def", "build/slu_lane/scan_swap/slu_lane.def"]

[[fault]]
name = "clock_report_eco_weak_tree"
build = "make clock-report-eco-bad && cp build/checks/bad/eco/clock/slu_lane.def build/eco/slu_lane/finish/slu_lane.def"
command = "make clock-report-eco-slu_lane-func"
says = "FAIL clock_pin_slew"
needs = ["build/eco/slu_lane/finish/slu_lane.def", "build/eco/slu_lane/finish/slu_lane.spef"]

[[fault]]
name = "xprop_eco_unreset_refusal"
build = "make xprop-eco-bad -o build/eco/slu_lane/netlist/final.v -o build/slu_lane/netlist/final.v -o build/slu/netlist/final.v -o build/slu_gather/netlist/final.v && cp build/xprop/eco/bad/slu_lane.v build/eco/slu_lane/netlist/final.v"
command = "make xprop-eco-slu_lane-final -o build/eco/slu_lane/netlist/final.v -o build/slu_lane/netlist/final.v -o build/slu/netlist/final.v -o build/slu_gather/netlist/final.v"
says = "xprop: u_bank0.refusal_q[0] is unknown"
needs = ["build/eco/slu_lane/netlist/final.v", "build/slu_lane/netlist/final.v", "build/slu/netlist/final.v", "build/slu_gather/netlist/final.v"]
