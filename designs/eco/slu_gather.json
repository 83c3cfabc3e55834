{
 "top": "slu_gather",
 "files": [
  "build/eco/src/rtl/common/slu_clock_gate.sv",
  "build/eco/src/rtl/common/slu_sram_1p_128x64.sv",
  "build/eco/src/rtl/common/slu_sram_2p_128x64.sv",
  "build/eco/src/rtl/common/slu_sync.sv",
  "build/eco/src/rtl/gather/slu_gather.sv",
  "build/eco/src/rtl/gather/slu_gather_addrgen.sv",
  "build/eco/src/rtl/gather/slu_gather_axi.sv",
  "build/eco/src/rtl/gather/slu_gather_index.sv",
  "build/eco/src/rtl/gather/slu_gather_realign.sv",
  "build/eco/src/rtl/gather/slu_gather_rob.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "slu_tb",
  "files": [
   "build/eco/src/rtl/common/slu_sram_1p_256x64.sv",
   "build/eco/src/rtl/lane/slu_lane.sv",
   "build/eco/src/rtl/lane/slu_lane_bank.sv",
   "build/eco/src/rtl/lane/slu_lane_distribution.sv",
   "build/eco/src/rtl/lane/slu_lane_fill_control.sv",
   "build/eco/src/rtl/lane/slu_lane_placement.sv",
   "build/eco/src/rtl/lane/slu_lane_read.sv",
   "build/eco/src/rtl/lane/slu_lane_request.sv",
   "build/eco/src/rtl/lane/slu_lane_swap.sv",
   "build/eco/src/rtl/top/slu.sv",
   "build/eco/src/rtl/top/slu_apb.sv",
   "build/eco/src/rtl/top/slu_core_registers.sv",
   "build/eco/src/rtl/top/slu_distribution.sv",
   "build/eco/src/rtl/top/slu_lane_fifo.sv",
   "build/eco/src/rtl/top/slu_sequencer.sv",
   "build/eco/src/tb/slu_tb_pkg.sv",
   "build/eco/src/tb/slu_tb_apb.sv",
   "build/eco/src/tb/slu_tb_axi_memory.sv",
   "build/eco/src/tb/slu_tb_kernel.sv",
   "build/eco/src/tb/slu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=strided",
   "+test=gather",
   "+test=kernel",
   "+test=swap",
   "+test=apb",
   "+test=axi",
   "+test=reset",
   "+test=crossing",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "instance": "dut.u_gather"
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/src/tb/slu_tb_pkg.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slu_gather.cfg.tcl",
  "sdc": [
   "constraints/slu_gather.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
