name,figure,value
slu_lane,bench_colliding_fill_beats_per_cycle,1
slu_lane,bench_colliding_kernel_stall_cycles,3068
slu_lane,bench_gather_requests_per_cycle,1
slu_lane,bench_kernel_reads_per_cycle,1
slu_lane,bench_strided_beats_per_cycle,1
slu_lane,cell_area_um2,5841.03
slu_lane,core_area_um2,16919
slu_lane,die_area_um2,17218.1
slu_lane,excepted_endpoints,0
slu_lane,exceptions,1
slu_lane,hold_slack_ns,0.002676
slu_lane,period_ns,0.7407
slu_lane,power_mw,49.4764
slu_lane,setup_slack_ns,0.026579
slu_lane,synth_cells,19459
slu_lane,timed_endpoints,44292
slu_lane,wire_length_um,210502
