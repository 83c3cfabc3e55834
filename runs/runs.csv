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
