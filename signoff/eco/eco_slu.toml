# Top level sign-off, late change
include = ["signoff/slu.limits.toml", "signoff/slu_power.toml"]
name = "eco_slu"
design = "designs/eco/slu.json"
patience = 3

# The top is the base top as routed and filled, streamed with the changed lane in each lane's place
[files]
synth = "build/slu/synth/synth.v"
def = "build/slu/finish/slu.def"
gds = "build/eco/slu/finish/slu.gds"

# The top and the gather partition stay as built. The start is the base top before fill, so that the final
# layout differs from it by the fill alone.
[frozen]
start = "build/slu/route/slu.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the late change is made inside the lane partition alone, whose abstract keeps the base lane's outline and pins"

# The late change adds or moves no cell of this level
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/slu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slu.sdc"]

[[macro]]
name = "slu_lane"
lef = "build/eco/slu_lane/abstract/slu_lane.lef"
gds = "build/eco/slu_lane/finish/slu_lane.gds"
lib = { slow = "build/eco/slu_lane/abstract/slu_lane_slow.lib", fast = "build/eco/slu_lane/abstract/slu_lane_fast.lib", typical = "build/eco/slu_lane/abstract/slu_lane_typical.lib" }
report = "build/signoff/eco_slu_lane/report.json"

[[macro]]
name = "slu_gather"
lef = "build/slu_gather/abstract/slu_gather.lef"
gds = "build/slu_gather/finish/slu_gather.gds"
lib = { slow = "build/slu_gather/abstract/slu_gather_slow.lib", fast = "build/slu_gather/abstract/slu_gather_fast.lib", typical = "build/slu_gather/abstract/slu_gather_typical.lib" }
report = "build/signoff/eco_slu_gather/report.json"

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
module = "slu_gather_addrgen"
text = ["default: begin"]
reason = "The state register takes only its seven coded values from reset on, so no input reaches the unused eighth code."

# Pins that the unit does not use
[[allow]]
what = "unread_input"
names = ["desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "the descriptor's bits above 101 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot*", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave decodes every access at its setup edge, so the access phase needs no PENABLE; no register has writable bits above bit 6, so only byte lane 0 carries data; every protection level is served alike"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen*", "m_axi_arsize*", "m_axi_arburst*"]
reason = "every read is one aligned 64-byte beat: the address's low six bits are zero, ARLEN is 0, ARSIZE is 6 and ARBURST is INCR"

# Clock domain crossings between pclk and clk_core
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_apb_sync.first_stage", "u_core_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "the core reset is asynchronous and enters each clock domain through its own two-stage synchronizer, which scan shift leaves in place since scan_en is free there"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_core_sync.first_stage", "u_apb_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "the APB reset is asynchronous and enters each clock domain through its own two-stage synchronizer, which scan shift leaves in place since scan_en is free there"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_toggle", "u_apb.request_toggle", "u_core_registers.acknowledge_toggle", "u_core_registers.config_acknowledge"]
reason = "toggle handshakes: each toggle changes once for each request and is held until the other side's answer returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_clear"]
reason = "held from the request toggle's change until its acknowledge returns, and taken in the core domain only after the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_data"]
reason = "held from the configuration toggle's change until its acknowledge returns, and taken in the core domain only after the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.response_data"]
reason = "held from the acknowledge toggle's change until the next request, and taken in the APB domain only after the synchronized acknowledge has changed"

# The IR sum of the late change on the sample reports within the limits, with the changed lane's drop raised on VDD
[[fault]]
name = "ir_sum_eco_over"
build = "make ir-sum-eco-bad && cp build/checks/bad/ir_eco/slu_lane/report.json tests/cases/ir_sum/slu_lane/report.json"
command = "make ir-sum-eco IR_REPORTS='tests/cases/ir_sum/{level}/report.json' ECO_IR_REPORTS='tests/cases/ir_sum/{level}/report.json'"
says = "ir_sum: FAIL"

# Flat timing of the late change without the changed lane's parasitics, from the sign-off run or the flow. The
# copy holds no sign-off run, so the clean copy is timed on the flow's extraction.
[[fault]]
name = "flat_timing_eco_no_parasitics"
build = "make flat-timing-eco-bad && rm -f build/signoff/eco_slu_lane/parasitics/SS.spef build/signoff/eco_slu_lane/parasitics/FF.spef build/eco/slu_lane/finish/slu_lane.spef"
command = "make flat-timing-eco"
says = "FAIL sources: no SPEF for slu_lane"
needs = ["build/eco/slu_lane/finish/slu_lane.def", "build/slu_gather/finish/slu_gather.def", "build/slu/finish/slu.def", "build/eco/slu_lane/finish/slu_lane.spef", "build/slu_gather/finish/slu_gather.spef", "build/slu/finish/slu.spef"]
