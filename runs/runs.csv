run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,cells,area_um2,command
synth-1,slu_lane,synthesis,0.001,0.000,,,,17897,9273.9,make synth-slu_lane
synth-1,slu_gather,synthesis,0.003,0.000,,,,18058,5822.6,make synth-slu_gather
synth-1,slu,synthesis,0.004,0.000,,,,44290,8802.3,make synth-slu
synth-1-depth4,slu_lane,synthesis,0.000,0.000,,,,7053,6654.8,make synth-slu_lane-depth-4
synth-1-depth16,slu_lane,synthesis,0.004,0.000,,,,12470,7962.5,make synth-slu_lane-depth-16
synth-1-depth31,slu_lane,synthesis,0.003,0.000,,,,19409,9617.0,make synth-slu_lane-depth-31
place-1,slu_lane,place,0.0710,0.000,-0.0100,0,,19620,10248.1,make -f flow/flow.mk place-slu_lane
place-1,slu_gather,place,0.0375,0.000,-0.0125,0,,20195,6588.1,make -f flow/flow.mk place-slu_gather
place-1,slu,place,0.0808,0.000,-0.0090,0,,52042,11018.3,make -f flow/flow.mk place-slu
gather-channel-12,slu_gather,place,0.0349,0.000,-0.0117,0,,20213,6592.4,make -f flow/flow.mk place-slu_gather (macro_channel 12.0)
gather-pins-edge,slu_gather,place,0.0420,0.000,,0,,,,make -f flow/flow.mk place-slu_gather (AXI pins along the whole north edge)
route-1,slu_lane,route,0.0558,0.000,0.0150,0,0,25518,5482.3,make route-slu_lane (SRAM clock buffer beside the leaf)
route-2,slu_lane,route,0.0644,0.000,0.0139,0,0,25736,5532.1,make route-slu_lane (SRAM clock buffer halfway)
route-1,slu_gather,route,,,,17,837,26363,,make route-slu_gather (macro_channel 8.0)
route-2,slu_gather,route,0.0069,0.000,0.0106,59,0,26499,4604.5,make route-slu_gather (macro_channel 14.0)
route-3,slu_gather,route,-0.0088,-0.0178,0.0093,,0,27435,4653.6,make route-slu_gather (setup then hold repair)
route-4,slu_gather,route,0.0162,0.000,0.0102,,0,27498,4657.9,make route-slu_gather (joint repair)
xprop-1,slu_lane,xprop,,,,,,,,make xprop at 434974a (RTL and netlist 0e7e9949 pass; 8 outputs known from cycle 1 to 2)
xprop-1,slu_gather,xprop,,,,,,,,make xprop at 434974a (RTL and netlist 9fcabe11 pass; 15 outputs known from cycle 1 to 2 on the RTL and 2 on the netlist)
xprop-1,slu,xprop,,,,,,,,make xprop at 434974a (RTL and netlist f24637ad pass; 28 outputs known from cycle 1 to 4 on the RTL and 3 to 4 on the netlist)
xprop-bad,slu_lane,xprop,,,,,,,,make xprop-bad at 434974a (lane netlist with u_swap.half_q written without its reset: krd_half unknown in 352 of 352 cycles; fails as it must)
scan-1,slu_lane,scan,0.0752,,-0.0085,,,,,make scan-stitch scan-shift on netlist 46bf3c4c (8 chains of 1321 to 1322 flops; shift passes; slack after stitching with ideal clocks)
scan-1,slu_gather,scan,0.0166,,-0.0112,,,,,make scan-stitch scan-shift on netlist 74de37e4 (8 chains of 928 to 929 flops; shift passes; slack after stitching with ideal clocks)
scan-1,slu,scan,0.0299,,0.0122,,,,,make scan-stitch scan-shift on netlist 257710dd (48 chains with 40 through the partitions; shift passes; slack after stitching with ideal clocks)
scan-bad,slu_gather,scan,,,,,,,,make scan-shift-bad (gather chain 3 opened in a copy of the netlist: that chain fails with 481 of 993 bits wrong and the other seven pass)
finish-1,slu,finish,-0.0029,-0.0029,0.0092,,0,70079,12716.5,make finish-slu (BUFx4 delay at partition pins)
finish-2,slu,finish,-0.0072,-0.0072,0.0050,,0,70359,12729.8,make finish-slu (BUFx12f delay at partition pins)
finish-3,slu,finish,-0.0341,-0.3015,0.0014,,0,82857,13679.2,make finish-slu (partition trunk of its own)
finish-4,slu,finish,-0.0002,-0.0002,-0.0008,,0,81542,13537.5,make finish-slu (sized delay; gather 5 ps late; hold margin 0)
finish-5,slu,finish,0.0087,0.000,-0.0018,,0,81728,13568.0,make finish-slu (sized delay; gather 7 ps late; hold margin 1.5)
finish-6,slu_lane,finish,0.0512,0.000,0.0037,1,0,29877,5858.0,make finish-slu_lane
finish-6,slu_gather,finish,0.0211,0.000,0.0014,66,0,29610,4832.1,make finish-slu_gather
finish-6,slu,finish,-0.0024,-0.0024,0.0036,84,0,83846,13749.3,make finish-slu
finish-7,slu_lane,finish,0.0560,0.000,0.0029,4,0,29703,5822.9,make finish-slu_lane (krd_* inputs with 20 ps of hold margin)
finish-7,slu_gather,finish,0.0145,0.000,0.0013,66,0,29059,4787.0,make finish-slu_gather (R channel inputs with 10 ps of hold margin)
finish-7,slu,finish,-0.0014,-0.0014,0.0060,190,0,82780,13667.7,make finish-slu
finish-8,slu_gather,finish,0.0093,0.000,0.0025,70,0,29012,4792.0,make finish-slu_gather (m_axi_arready budget 460 ps and 5 ps of hold margin)
finish-8,slu,finish,0.0142,0.000,0.0055,121,0,82201,13580.4,make finish-slu
finish-9,slu_lane,finish,0.0225,0.000,0.0031,8,0,29714,5841.0,make finish-slu_lane (resynthesized; krd_* inputs with 40 ps of hold margin)
finish-9,slu_gather,finish,0.0183,0.000,-0.0104,,0,28315,,make finish-slu_gather (resynthesized with m_axi_arready at 460 ps; AR registers on arready enables)
finish-9,slu,finish,0.0065,0.000,-0.0222,,0,87541,,make finish-slu (hold miss on m_axi_arready into the gather)
finish-10,slu_gather,finish,0.0193,0.000,0.0016,,0,28095,,make finish-slu_gather (AR and skid registers behind clock gates)
finish-10,slu,finish,-0.0019,-0.0019,0.0043,65,0,83041,13753.3,make finish-slu (m_axi_rdata setup miss after the R channel's 10 ps of hold padding)
finish-11,slu_gather,finish,0.0072,0.000,0.0016,,0,,,make finish-slu_gather (R channel 5 ps and m_axi_arready 5 ps of hold margin; arready budget back to 440 ps)
finish-11,slu,finish,-0.0079,-0.0079,0.0030,,0,,,make finish-slu (m_axi_arready setup miss: three hold buffers in the partition that the routed layout did not need)
finish-12,slu_gather,finish,0.0227,0.000,0.0037,50,0,27325,4638.3,make finish-slu_gather (R channel 5 ps of hold margin; no margin on m_axi_arready)
finish-12,slu,finish,0.0092,0.000,0.0052,206,0,83659,13756.6,make finish-slu
finish-13,slu_gather,finish,0.0265,0.000,0.0027,49,0,28338,4709.3,make finish-slu_gather (M5 power straps at 2.7 um)
finish-13,slu,finish,-0.0023,-0.0023,0.0047,129,0,86376,13956.8,make finish-slu (krd2_req_shape setup miss at the lane's padded kernel input)
finish-14,slu,finish,0.0104,0.000,0.0055,186,0,82373,13695.6,make finish-slu (M6 straps in the top's grid; slew margin 10%)
whole-9,slu_lane,signoff,0.0266,,0.0027,,,,,signoff run signoff/slu_lane.toml on finish-9 of 1c3f87c (SIGNOFF OPEN; 26 checks pass; IR 0.52%; 49.5 mW; 20 of 30 mutants)
whole-13,slu_gather,signoff,0.0285,,0.0020,,,,,signoff run signoff/slu_gather.toml on finish-13 of 1c3f87c (SIGNOFF FAIL on electrical: scan_en slew; 26 checks pass; IR 0.77%; 89.2 mW; 27 of 30 mutants)
whole-13,slu,signoff,-0.0033,,,,,,,signoff run signoff/slu.toml on finish-13 (first whole run of the top; structure and crossings and electrical and slack and ir fail; worst setup krd2_req_shape into lane 2)
depth-4,slu,bench,,,,,,,,make bench-depth BENCH_DEPTH=4 (strided 1.0000 beats per cycle; all 11 runs pass)
mutants-1,slu_lane,mutants,,,,,,,,signoff run signoff/slu_lane.toml --only mutants (18 of 30 caught and 18 of 20 in control logic after the dist_ready change)
mutants-2,slu_lane,mutants,,,,,,,,signoff run signoff/slu_lane.toml --only mutants with patience = 10 (the same 18 of 30 and the same outcome for every proof)
slew-1,slu_gather,finish,0.0236,0.000,0.0034,35,0,27624,4664.1,make finish-slu_gather (scan_en released for the route stage's repair; SRAM clock pins on branches)
trunk-a,slu,finish,-0.0311,-0.5648,-0.0035,,0,83932,13780.0,cts route and finish stages on the stitched top of finish-14 (H of BUFx24 from the port; flops held back at the port)
trunk-b,slu,finish,-0.0050,-0.0099,0.0035,,0,82872,13708.5,cts route and finish stages on the stitched top of finish-14 (trunk-a with the flops hung on the nearest repeater)
trunk-c,slu,finish,-0.0071,-0.0130,0.0056,,0,83690,13774.3,cts route and finish stages on the stitched top of finish-14 (buffer beside each partition pin; trunk nets at twice the width)
trunk-d,slu,finish,0.0150,0.000,-0.0002,,0,84590,13795.6,cts route and finish stages on the stitched top of finish-14 (trunk-c with double spacing only)
trunk-e,slu,finish,0.0113,0.000,0.0005,,0,82933,13747.5,cts route and finish stages on the stitched top of finish-14 (BUFx12f trunk; 0.12 um wires on M4 and M5 and 0.16 um above)
trunk-f,slu,finish,0.0178,0.000,0.0060,,0,83013,13763.1,cts route and finish stages on the stitched top of finish-14 (BUFx12f trunk with double spacing)
finish-15,slu,finish,0.0175,0.000,0.0046,,0,83814,13779.5,make finish-slu (partition trunk of BUFx12f; flops hung on the trunk; pins padded from three quarters of a step)
trunk-h,slu,finish,0.0053,0.000,0.0043,,0,83637,13756.4,cts route and finish stages on finish-15's settings with a hold margin of 5 ps
eco-synth-1,slu_lane,synthesis,-0.0127,-0.0178,,,,19474,9630.8,make eco-synth (late change; the frozen lane gives 19454 cells and -0.0245 ns in the same run)
eco-bench-1,slu,bench,,,,,,,,make eco-bench-depth ECO_BENCH_DEPTHS="4 31" (late change; all 11 runs pass at both depths)
eco-1,slu_lane,eco,-0.1721,-1.4486,-0.0018,,0,30046,5869.0,make eco before the copied logic was mapped for area (305 cells added or moved)
eco-2,slu_lane,eco,-0.2214,-2.0686,0.0007,,0,30025,5866.7,make eco (copied logic mapped for area; 284 cells added or moved)
eco-2-setup-buffers,slu_lane,eco,-0.0227,-0.0227,0.0004,,0,30143,5875.5,make eco with repair_timing -setup unrestricted (402 cells added or moved; not kept)
eco-3,slu_lane,eco,-0.1847,,,,,,,make eco with the patch rewritten for timing (ready compared per count of sure writes; 367 cells added or moved)
eco-4,slu_lane,eco,-0.1295,-1.6142,0.0006,,0,30345,5908.2,make eco with the claim on the base credit and cells far from every room placed at their aim (315 cells added or moved)
eco-4-copied,slu_lane,eco,-0.0934,-0.9155,0.0001,,,,,make eco as eco-4 with the copied cones kept as synthesized (352 cells added or moved; not kept)
ci-1,slu,ci,0.0104,0.000,0.0055,,0,82373,13695.6,make ci (steps side by side on 15 cores: 20 min 35 s against 36 min 16 s one step at a time)
finish-16,slu_lane,finish,0.0249,0.000,0.0027,,0,30131,5884.3,make finish-slu_lane (final base RTL; scan_en released for the route stage's repair; SRAM clock pins on branches)
finish-16,slu_gather,finish,0.0236,0.000,0.0034,,0,27624,4664.1,make finish-slu_gather (scan_en released for the route stage's repair; SRAM clock pins on branches)
whole-16,slu_lane,signoff,0.0285,,0.0020,,0,30131,,signoff run signoff/slu_lane.toml -j 8 --record on finish-16 (SIGNOFF FAIL; 28 checks pass; mutants open; faults stopped on an error and passed 6 of 6 in runs of its own)
whole-16,slu_gather,signoff,0.0159,,0.0027,,0,27624,,signoff run signoff/slu_gather.toml -j 8 --record on finish-16 (SIGNOFF PASS; 30 checks pass)
finish-17,slu,finish,-0.0022,-0.0022,0.0030,,0,,,make finish-slu (partition trunk; dense M8 and M9 mesh; m_axi_arready short with the gather partition planned 7 ps late)
finish-18,slu,finish,0.0028,0.000,0.0034,11,0,80929,13517.9,make finish-slu (gather partition planned 13 ps late)
eco-5,slu_lane,eco,-0.1617,-1.2605,-0.0011,,0,30298,,make eco-lane on finish-16 (first patch; 280 cells added; whole run -149.1 ps setup)
whole-18,slu,signoff,,,,,,,,signoff run signoff/slu.toml on finish-18 (stopped at 20 minutes when the disk was full; no verdict)
whole-18,slu,signoff,0.0012,,0.0038,,0,80929,,signoff run signoff/slu.toml -j 8 --record on finish-18 of 4249126 (SIGNOFF OPEN on levels alone; 29 checks pass; IR 1.40%; 309.2 mW)
whole-eco-5,slu_lane,signoff,-0.1491,,-0.0008,,,,,signoff run signoff/eco/eco_slu_lane.toml -j 8 --record on eco-5 (SIGNOFF FAIL; 27 checks pass; slack open; mutants fail only on the base lane's pending row with 29 of 30 caught; 280 cells added)
whole-eco-5,slu,signoff,-0.1124,,,,,,,signoff run signoff/eco/eco_slu.toml -j 6 --record on finish-18 with eco-5 (SIGNOFF FAIL; 27 checks pass; slack and mutants 25 of 30 and levels fail)
top-grid-1,slu,finish,-0.0010,-0.0015,0.0053,,0,82368,13637.2,make finish-slu (M8 1.7 um every 5.4 um; M9 2.0 um every 6.426 um; an M7 pair on each partition's centre line; IR 1.69% VDD and 1.89% VSS in slu.ir2)
top-grid-2,slu,finish,0.0006,0.000,0.0038,,0,84231,13841.3,make finish-slu (four M7 straps of each rail on each partition's centre line; IR 1.34% VDD and 1.41% VSS in slu.ir3)
eco-6,slu_lane,eco,0.0033,0.000,0.0027,,0,30301,5903.8,make eco-lane on finish-16 (threshold swap in place; 283 cells added; 177 swapped to SLVT; sign-off slack check +14.3 ps setup and +2.0 ps hold)
signoff-18,slu_lane,signoff,0.0285,,0.0020,,0,30131,,make signoff from a clean clone at f8b21b2 on finish-16 (SIGNOFF OPEN on mutants alone; 29 checks pass)
signoff-18,slu_gather,signoff,0.0159,,0.0027,,0,27624,,make signoff from a clean clone at f8b21b2 on finish-16 (SIGNOFF PASS; 30 checks pass)
signoff-18,slu_lane,signoff,0.0143,,0.0020,,0,30301,,make signoff from a clean clone at f8b21b2 on eco-6 (SIGNOFF PASS; 29 checks pass)
signoff-18,slu,signoff,-0.0298,,0.0038,,0,80929,,make signoff from a clean clone at f8b21b2 on finish-18 with eco-6 (late change's top SIGNOFF OPEN on mutants and slack; 28 checks pass; u_lane1/dist_ready)
signoff-18,slu,signoff,0.0012,,0.0038,,0,80929,,make signoff from a clean clone at f8b21b2 on finish-18 (SIGNOFF OPEN on levels alone; 29 checks pass)
checks-18,slu,checks,0.0105,,0.0020,,,,,make signoff's own checks at f8b21b2 (clock-slew fails on the top's trunk at 84.0 ps; flat-timing-eco fails at -0.9 ps setup; the others pass)
slew-eco-6,slu_lane,checks,,,,,,,,make clock-slew-eco on eco-6 with the parasitics of the ECO lane's whole run (FAIL at SS: 53.3 ps with 18 pins over 50 ps; TT passes at 37.5 ps)
release-18,slu_lane,release,,,,,,,,make release on finish-16 at 39c535d (SIGNOFF FAIL on mutants alone; 30 checks pass)
release-18,slu_gather,release,,,,,,,,make release on finish-16 at 39c535d (SIGNOFF PASS; 31 checks pass)
release-18,slu,release,,,,,,,,make release on finish-18 at 39c535d (stopped by the machine's memory limit 58 minutes in; no verdict)
release-18,slu,release,,,,,,,,make release on finish-18 at 39c535d (SIGNOFF FAIL on levels alone; 30 checks pass)
release-18,slu_lane,release,,,,,,,,make release on eco-6 at b8a571a (SIGNOFF PASS; 30 checks pass)
release-18,slu,release,,,,,,,,make release on finish-18 with eco-6 at 8b2153f (SIGNOFF FAIL; 26 checks pass; power and ir and slack and levels and record fail since the lane's run was not at the path its configuration names)
release-18,slu,release,,,,,,,,make release on finish-18 with eco-6 at 528ce5f (SIGNOFF FAIL on slack alone; 30 checks pass; 28 of 30 mutants; 54 minutes on 14 cores)
ci-2,slu,ci,,,,,,,,.ci/run on a fresh clone of 8b2153f with an empty home and build folder (every landing check passes in 17 min 28 s; two whole sign-off runs of the top on the machine)
eco-6-boundary,slu_lane,eco,-0.0431,,-0.0076,,0,,,scratch session of the eco stage with every port tightened by its base slack less 5 ps (not kept)
finish-19,slu,finish,0.0064,0.000,0.0014,,0,82173,13635.8,make finish-slu (trunk nodes relieved at 55 um a branch; leaf spurs over 45 um buffered; clock-path slew 53.7 ps at SS on the flow's extraction)
finish-20,slu,finish,-0.0004,-0.0004,0.0047,,0,81974,13618.1,make finish-slu (finish-19 with the builder aimed at 42 ps; clock-path slew 41.6 ps at SS; sign-off slack +1.0 ps setup and +4.6 ps hold in slu.slack20)
finish-21,slu,finish,0.0062,0.000,0.0041,,0,82461,13679.7,make finish-slu (finish-20 with setup reserved on the lanes' arcs; sign-off slack +0.6 ps setup and +4.1 ps hold in slu.slack21; late change's top -8.1 ps on the lane of eco-6)
eco-7,slu_lane,eco,0.0005,0.000,0.0007,,0,30310,5904.9,make eco-lane on finish-16 (new flops on leaves by slew and off boundary leaves; boundary nets' new loads buffered; far cells at aim; port paths sized; 296 cells added or moved; sign-off slack check +13.5 ps setup and +0.8 ps hold)
eco-7,slu,eco,0.0001,0.000,0.0038,,,,,signoff --only slack of the changed top with the eco-7 lane (worst u_lane0/krd_req_word[0])
eco-7-cone,slu_lane,eco,0.0008,0.000,0.0004,,0,,,make eco-lane as eco-7 with the new loads of every net of the inputs' logic buffered (296 cells added; kernel inputs 5 to 8 ps worse; not kept)
whole-21,slu,signoff,0.0006,,0.0041,,0,82461,13679.7,signoff run signoff/slu.toml -j 8 --record on finish-21 (OPEN on levels alone; 28 checks pass; clock-path slew 47.4 ps at SS in make clock-slew)
whole-eco-7,slu_lane,signoff,0.0135,,0.0008,,0,30310,5904.9,signoff run signoff/eco/eco_slu_lane.toml -j 6 --record on eco-7 (SIGNOFF PASS; 28 checks pass)
whole-eco-7,slu,signoff,0.0006,,0.0041,,0,82461,13679.7,signoff run signoff/eco/eco_slu.toml -j 8 --record on finish-21 with eco-7 (SIGNOFF PASS; 29 checks pass)
flat-21,slu,flat,0.0101,,-0.0005,,,,,make flat-timing on the whole runs of finish-16 and finish-21 (hold -0.53 ps at FF in func mode on scan_in[4] into u_lane0; ECO revision -0.46 ps on the same path)
hold-reserve-1,slu,finish,0.0020,0.000,0.0054,,0,82508,13689.0,make finish-slu in a scratch build with the lanes' check arcs also slowed by 6% for hold repair (flat hold -0.33 ps at FF func on the flow's extraction on scan_in[4] into u_lane0; not kept)
release-22,slu_lane,release,0.0135,,0.0008,,0,30310,5904.9,signoff run signoff/eco/eco_slu_lane.toml --release on eco-7 at 82094e3 (SIGNOFF PASS; 30 checks pass)
release-22,slu,release,0.0006,,0.0041,,0,82461,13679.7,signoff run signoff/eco/eco_slu.toml --release on finish-21 with eco-7 at 00f5abb (SIGNOFF PASS; 31 checks pass)
release-22,slu,release,0.0006,,0.0041,,0,82461,13679.7,signoff run signoff/slu.toml --release on finish-21 at 00f5abb (SIGNOFF FAIL on levels alone; 30 checks pass)
finish-22,slu,finish,0.0040,0.000,0.0043,,,82203,13659.6,make finish (top: hold repair into the partitions with 15 ps more hold uncertainty at the lanes' clock pins and 16 ps at the gather partition's; sign-off slack -0.08 ps setup on m_axi_arready into u_gather and +3.8 ps hold)
flat-22,slu,flat,0.0110,,0.0020,,,,,make flat-timing and make flat-timing-eco on finish-22 with the flow's extraction of the top (hold +1.97 ps in the base revision and +0.75 ps in the late change's at FF func; was -0.53 and -0.46 ps)
finish-23,slu,finish,0.0076,0.000,0.0038,,0,82199,13633.6,make finish (finish-22 with the gather partition planned 16 ps late and RVT sizes in the trim of the partitions' clock pins; sign-off slack +3.0 ps setup and +3.2 ps hold for both tops)
flat-23,slu,flat,0.0139,,0.0020,,,,,make flat-timing on finish-23 with the flow's extraction of the top (hold +1.97 ps at FF func on a scan hop inside a lane; setup +13.87 ps at SS)
whole-23,slu_lane,signoff,0.0285,,0.0020,,0,30131,5884.3,make signoff from a clean clone at 6365277 (partitions side by side at -j 4; SIGNOFF OPEN on mutants alone; 29 checks pass)
whole-23,slu_gather,signoff,0.0159,,0.0027,,0,27624,4664.1,make signoff from a clean clone at 6365277 (SIGNOFF PASS; 30 checks pass)
whole-23,slu_lane,signoff,0.0135,,0.0008,,0,30310,5904.9,make signoff from a clean clone at 6365277 on eco-7 (SIGNOFF PASS; 29 checks pass)
whole-23,slu,signoff,0.0030,,0.0032,,0,82199,13633.6,make signoff from a clean clone at 6365277 on finish-23 with eco-7 (tops side by side at -j 6; late change's top SIGNOFF PASS; 30 checks pass)
whole-23,slu,signoff,0.0030,,0.0032,,0,82199,13633.6,make signoff from a clean clone at 6365277 on finish-23 (SIGNOFF OPEN on levels alone; 29 checks pass)
checks-23,slu,checks,0.0127,,0.0020,,,,,make signoff's own checks at 6365277 (all pass; flat hold +1.97 ps base and +0.75 ps late change at FF func; clock-path slew 46.0 ps at SS at the top; IR sum 2.07%)
release-23,slu_lane,release,0.0285,,0.0020,,0,30131,5884.3,signoff run signoff/slu_lane.toml --release -j 2 on finish-16 at f2f3498 (SIGNOFF FAIL on mutants alone; 30 checks pass)
release-23,slu_gather,release,0.0159,,0.0027,,0,27624,4664.1,signoff run signoff/slu_gather.toml --release -j 2 on finish-16 at f2f3498 (SIGNOFF PASS; 31 checks pass)
release-23,slu_lane,release,0.0135,,0.0008,,0,30310,5904.9,signoff run signoff/eco/eco_slu_lane.toml --release -j 2 on eco-7 at f2f3498 (SIGNOFF PASS; 30 checks pass)
release-23,slu,release,0.0030,,0.0032,,0,82199,13633.6,signoff run signoff/eco/eco_slu.toml --release -j 4 on finish-23 with eco-7 at f2f3498 (SIGNOFF PASS; 31 checks pass)
release-23,slu,release,0.0030,,0.0032,,0,82199,13633.6,signoff run signoff/slu.toml --release -j 4 on finish-23 at f2f3498 (SIGNOFF FAIL on levels alone; 30 checks pass)
handoff-23,slu,handoff,,,,,,,,make handoff from the clean clone at 6365277 (39 files in each revision)
ci-3,slu,ci,,,,,,,,.ci/run on a fresh clone of dc69a8a with an empty home and build folder on finish-23 (every landing check passes in 15 min 57 s; idle machine)
ci-4,slu,ci,0.0076,0.000,0.0038,,,82199,13633.6,.ci/run on a fresh clone of 0d7209b with an empty build folder (finish DEFs of all three levels byte for byte those of make signoff's cache at 6365277; every landing check passes in 16 min 22 s)
ci-5,slu,ci,0.0076,0.000,0.0038,,,82199,13633.6,.ci/run on a fresh clone of cffcca2 with an empty build folder (coverage at every level; four-state check and scan shift on final netlists; every landing check passes in 16 min 27 s)
overlap-1,slu,bench,,,,,,,,make overlap-rate at caad893 (overlapping strided records: 1.78 to 6.50 record words per cycle at one beat per cycle)
empty-23a,slu_lane,signoff,0.0285,,0.0020,,0,30131,5884.3,make signoff from an empty build folder at cffcca2 (SIGNOFF OPEN on mutants; 29 checks pass)
empty-23a,slu_gather,signoff,0.0159,,0.0027,,0,27624,4664.1,make signoff from an empty build folder at cffcca2 (SIGNOFF FAIL on faults: scan_shift_open_chain found no routed netlist in its clean copy)
empty-23a,slu_lane,signoff,0.0135,,0.0008,,0,30310,5904.9,make signoff from an empty build folder at cffcca2 on eco-7 (SIGNOFF FAIL on faults: xprop_eco_unreset_refusal found no routed netlist in its clean copy)
empty-23a,slu_gather,signoff,0.0159,,0.0027,,0,27624,4664.1,make signoff from an empty build folder at cffcca2 with the late change's configuration (SIGNOFF PASS; 30 checks pass); the tops were stopped
empty-23,slu_lane,signoff,0.0285,,0.0020,,0,30131,5884.3,make signoff at c5a71c6 on the layouts rebuilt at cffcca2 (SIGNOFF OPEN on mutants; 29 checks pass)
empty-23,slu_gather,signoff,0.0159,,0.0027,,0,27624,4664.1,make signoff at c5a71c6 on the layouts rebuilt at cffcca2 (SIGNOFF PASS; 30 checks pass)
empty-23,slu_lane,signoff,0.0135,,0.0008,,0,30310,5904.9,make signoff at c5a71c6 on the layouts rebuilt at cffcca2 on eco-7 (SIGNOFF PASS; 31 checks pass)
empty-23,slu_gather,signoff,0.0159,,0.0027,,0,27624,4664.1,make signoff at c5a71c6 on the layouts rebuilt at cffcca2 with the late change's configuration (SIGNOFF PASS; 30 checks pass)
empty-23,slu,signoff,0.0030,,0.0032,,0,82199,13633.6,make signoff at c5a71c6 on finish-23 (SIGNOFF OPEN on levels alone; 29 checks pass)
empty-23,slu,signoff,0.0030,,0.0032,,0,82199,13633.6,make signoff at c5a71c6 on finish-23 with eco-7 (SIGNOFF PASS; 31 checks pass)
checks-24,slu,checks,0.0127,,0.0020,,,,,make signoff at c5a71c6: own checks of both revisions (all pass; flat timing +12.68/+1.97 ps base and +11.65/+0.75 ps late change)
ci-6,slu,ci,0.0076,0.000,0.0038,,,82199,13633.6,.ci/run on a fresh clone of c5a71c6 with an empty build folder (every landing check passes in 18 min 45 s; make signoff's own checks ran beside it)
fill-1,slu_lane,bench,,,,,,,,make eco-review at STAGE_DEPTH 4 5 16 31 with the claim counting the word that the lane FIFO may send (1.9948 to 2.0000 words per cycle at every depth; rule changed and depth 4 stalls as the base revision; not kept)
eco-8a,slu_lane,eco,-0.0760,-0.0760,0.0027,,0,30323,5907.0,make eco-lane with the claim counting the port's word as one adder (294 cells added; not kept)
eco-8b,slu_lane,eco,-0.2124,-0.2129,0.0012,,0,,,make eco-lane with the port's word folded into the claim threshold (306 cells added; not kept)
eco-8c,slu_lane,eco,-0.0423,-0.0829,0.0010,,0,,,make eco-lane with the claim taken from ready's room sum (282 cells added; not kept)
fill-2,slu_lane,bench,,,,,,,,make eco-review at STAGE_DEPTH 4 5 16 31 with the claimed head's write counted out of dist_ready (1.9948 to 2.0000 words per cycle at every depth; stalls unchanged; kept)
eco-8d,slu_lane,eco,-0.0532,-0.1350,0.0027,,0,,,make eco-lane with the claimed write counted out of dist_ready (292 cells added; adder outputs at 244 ps slew)
eco-8e,slu_lane,eco,0.0124,0.000,0.0027,,0,,,make eco-lane as eco-8d with new loads of adder outputs behind buffers (298 cells added; new flops' clock pins 50.9 ps)
eco-8,slu_lane,eco,0.0114,0.000,0.0024,,0,30337,5908.3,make eco-lane as eco-8e with far new flops moved beside their leaves (294 added and 1 moved; clock pins 46.5 ps)
release-25,slu_lane,release,0.0285,,0.0020,,0,30131,5884.3,signoff run signoff/slu_lane.toml --release -j 3 on finish-16 at 91e484a (SIGNOFF FAIL on mutants alone; 30 checks pass)
release-25,slu_gather,release,0.0159,,0.0027,,0,27624,4664.1,signoff run signoff/slu_gather.toml --release -j 3 on finish-16 at 91e484a (SIGNOFF PASS; 31 checks pass)
release-25,slu,release,0.0030,,0.0032,,0,82199,13633.6,signoff run signoff/slu.toml --release -j 5 on finish-23 at 91e484a (SIGNOFF FAIL on levels alone; 30 checks pass)
whole-25,slu_lane,signoff,0.0171,,0.0020,,0,30337,5908.3,signoff run signoff/eco/eco_slu_lane.toml -j 3 --record on eco-8 at db8e0f9 (SIGNOFF PASS; 31 checks pass)
whole-25,slu_gather,signoff,0.0159,,0.0027,,0,27624,4664.1,signoff run signoff/eco/eco_slu_gather.toml -j 3 --record on finish-16 at 209d018 (SIGNOFF PASS; 30 checks pass)
whole-25,slu,signoff,-0.0040,-0.0137,0.0032,,0,82199,13633.6,signoff run signoff/eco/eco_slu.toml -j 8 --record on finish-23 with eco-8 at 209d018 (SIGNOFF FAIL on slack at krd0_req_word[0]; power ir and levels found no gather run report; 27 checks pass)
release-25,slu_lane,release,0.0171,,0.0020,,0,30337,5908.3,signoff run signoff/eco/eco_slu_lane.toml --release -j 3 on eco-8 at 98158f6 (SIGNOFF PASS; 32 checks pass)
release-25,slu_gather,release,0.0159,,0.0027,,0,27624,4664.1,signoff run signoff/eco/eco_slu_gather.toml --release -j 3 on finish-16 at 98158f6 (SIGNOFF PASS; 31 checks pass)
eco-8-p55,slu_lane,eco,0.0117,0.000,0.0019,,0,,,make eco-lane as eco-8 with the port-path target at 55 ps (krd_req_word[0] setup arc 145.8 ps against 146.2 and 142.0 in eco-7; not kept)
eco-8-period,slu_lane,eco,0.0085,0.000,0.0027,,0,,,make eco-lane as eco-8 with the patch logic mapped for a period of 120 ps (294 gates against 257 copied; copy kept; 323 cells added; not kept)
whole-25b,slu,signoff,-0.0040,-0.0137,0.0032,,0,82199,13633.6,signoff run signoff/eco/eco_slu.toml -j 8 --record on finish-23 with eco-8 at 29edfef after the ECO lane and gather runs (SIGNOFF FAIL on slack alone at krd0_req_word[0]; 30 checks pass; power 313.3 mW; IR 1.40%)
checks-25,slu,checks,0.0084,,0.0020,,,,,own checks of the late change on eco-8 (budget 295; clock-path slew 46.4 ps; IR sum 2.07%; flat timing +8.36/+1.97 ps with sign-off parasitics; scan shift; four-state; equivalence; all pass)
ci-7,slu,ci,,,,,,,,.ci/run on a fresh clone of 29edfef with an empty build folder (every landing check passes in 23 min 40 s; the ECO top's whole run ran beside it)
ci-8,slu,ci,,,,,,,,.ci/run on a fresh clone of 56c68fa with an empty build folder (every landing check passes in 19 min 7 s)
finish-24,slu_lane,finish,0.0356,0.000,0.0015,,0,30232,5886.7,make finish-slu_lane (scan_en timed in scan shift; layout stages read it free from 0 ps with no setup bound; sign-off slack and electrical pass; scan_en hold at FF in shift +27.1 ps over 10719 endpoints)
finish-24,slu_gather,finish,0.0222,0.000,0.0037,,0,27541,4659.2,make finish-slu_gather (as the lane; sign-off slack and electrical pass; scan_en hold at FF in shift +22.7 ps over 7576 endpoints)
finish-24,slu,finish,-0.1285,-0.7976,0.0058,,0,88269,14066.4,make finish-slu (reset gate on m_axi_arvalid: -16.6 ps from the gather pin to the port through 127 ps of top path; scan_en into the lanes -128.5 ps at the functional cycle)
finish-24b,slu,finish,-0.1374,-0.9676,-5.2639,,,86459,13955.7,make finish (scan_en given a latest arrival of -5259.3 ps; the timer took it as the earliest too; not kept)
finish-25,slu_lane,finish,0.0376,0.000,0.0031,,0,29366,5862.0,make finish-slu_lane (scan_en paths bounded by 6 ns in the layout stages)
finish-25,slu_gather,finish,0.0084,0.000,0.0032,,0,27092,4617.7,make finish-slu_gather (as the lane; m_axi_arvalid output budget 580 ps: 108 ps from its register's clock to the pin)
finish-25,slu,finish,-0.0269,-0.5666,0.0059,,0,86815,14068.3,make finish-slu (38 AXI address outputs miss setup behind up to four hold buffers from the global-route repair whose routed hold reads +71 ps)
route-25r,slu,route,0.0001,0.000,0.0059,,,88637,14207.7,scratch route stage on finish-25's clock tree with three rounds of repair on the routed wires aimed at 0 ps (-26.9 ps to +0.05 ps; not kept)
finish-26,slu,finish,0.0048,0.000,0.0031,,0,90654,14347.9,make finish-slu (every scan_en path in scan shift bounded from the port; routed repair aimed at 8 ps: -13.1 ps to +4.8 ps in one kept round; sign-off slack +3.2 ps setup on m_axi_arready into u_gather)
eco-9a,slu_lane,eco,-0.0777,-0.1083,0.0008,,0,29570,5885.6,make eco-lane on finish-25 with the patch mapped for area alone (ready_q's room sum twelve gates deep; 292 added; not kept)
eco-9b,slu_lane,eco,0.0161,0.000,0.0006,,0,29577,5886.1,scratch stage with the patch mapped for a 450 ps period (250 gates; 299 added and 6 moved against the budget of 300; not kept)
eco-9,slu_lane,eco,0.0078,0.000,0.0018,,0,29572,5885.8,make eco-lane on finish-25 with the patch mapped for a 550 ps period (245 gates; 294 added and 4 moved)
finish-27,slu,finish,0.0083,0.000,0.0039,,0,89767,14269.3,make finish-slu (reset gate's path bounded from pin to pin like an asynchronous input's; routed repair -7.8 ps to +8.3 ps in two kept rounds)
ci-9,slu,ci,,,,,,,,.ci/run on a fresh clone of 209fe7f with four cores (make ci CI_CORES=4): early-slu failed on sdc and constrained for the reset gate's path; bench-slu and coverage-slu were stopped by hand with the tops' whole runs
ci-10,slu,ci,,,,,,,,.ci/run on a fresh clone of 924e6f5 with an empty build folder (every landing check passes in 30 min 20 s; the tops' sign-off runs ran beside it)
ci-11,slu,ci,,,,,,,,.ci/run on a fresh clone of c0edd01 with an empty build folder (every landing check passes in 31 min 54 s; the tops' sign-off runs ran beside it)
finish-28a,slu_gather,finish,-0.0106,-0.0106,0.0027,,0,27775,4698.7,make finish-slu_gather (clock tree and clock-net repairs aimed at 45 ps; m_axi_arvalid 10.6 ps short at its 580 ps budget; not kept)
finish-28a,slu,finish,-0.0017,-0.0017,0.0080,,0,88795,14219.7,make finish-slu on the lane of finish-28 and the gather partition of finish-28b (lanes 12 ps late; m_axi_arready into u_gather 1.7 ps short with the gather partition 16 ps late; not kept)
finish-28,slu_lane,finish,0.0418,0.000,0.0034,,0,29508,5855.6,make finish-slu_lane (clock tree and clock-net repairs aimed at 45 ps under the 50 ps limit)
finish-28b,slu_gather,finish,0.0192,0.000,0.0021,,0,28597,4755.3,make finish-slu_gather (as the lane; m_axi_arvalid output budget 560 ps; the floorplan sized the core one row taller from the new netlist, 191.052 x 54.000 um over the frozen area; not kept)
finish-28b,slu,finish,0.0072,0.000,0.0072,,0,88739,14222.7,make finish-slu on the gather partition of finish-28b (lanes 12 ps and the gather partition 24 ps after the top's registers; lanes' setup reserve 1.35; routed repair +7.3 ps in one kept round; not kept)
finish-28,slu_gather,finish,0.0198,0.000,0.0034,,0,28795,4768.2,make finish-slu_gather (as finish-28b on its frozen core of 189.972 x 52.650 um; 64.38% utilization)
finish-28c,slu,finish,0.0133,0.000,0.0042,,0,87902,14193.8,make finish-slu on the gather partition of finish-28 (the floorplan sized the top's core one row taller from its logic's area; not kept)
finish-28,slu,finish,0.0034,0.000,0.0044,,0,88173,14190.5,make finish-slu on its frozen core of 410.994 x 292.410 um (m_axi_arready into u_gather at +3.4 ps behind a port buffer that hold repair slowed)
eco-10a,slu_lane,eco,0.0187,0.000,0.0030,,0,29724,5879.6,make eco-lane on finish-28 (297 added and 5 moved against the budget of 300; 23 hold buffers; not kept)
eco-10,slu_lane,eco,0.0245,0.000,0.0029,,0,29714,5878.8,make eco-lane on finish-28 with each new flop chained beside flops of its clock leaf (287 added and 5 moved)
ci-12,slu,ci,,,,,,,,.ci/run on a fresh clone of 15788fa with an empty build folder (every landing check passes in 21 min 30 s; the own checks ran beside it)
