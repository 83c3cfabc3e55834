name,figure,value
slu,bench_colliding_fill_beats_per_cycle,1
slu,bench_colliding_kernel_stall_cycles,3068
slu,bench_gather_requests_per_cycle,1
slu,bench_kernel_reads_per_cycle,1
slu,bench_strided_beats_per_cycle,1
slu,cell_area_um2,13695.6
slu,core_area_um2,120179
slu,die_area_um2,120940
slu,excepted_endpoints,216
slu,exceptions,7
slu,hold_slack_ns,0.005481
slu,max_delays_ns,0.7407
slu,period_ns,0.7407
slu,power_mw,220.725
slu,setup_slack_ns,0.004133
slu,synth_cells,44324
slu,timed_endpoints,83684
slu,wire_length_um,697893
slu_gather,bench_colliding_fill_beats_per_cycle,1
slu_gather,bench_colliding_kernel_stall_cycles,3068
slu_gather,bench_gather_requests_per_cycle,1
slu_gather,bench_kernel_reads_per_cycle,1
slu_gather,bench_strided_beats_per_cycle,1
slu_gather,cell_area_um2,4709.3
slu_gather,core_area_um2,10002
slu_gather,die_area_um2,10265.2
slu_gather,excepted_endpoints,0
slu_gather,exceptions,1
slu_gather,hold_slack_ns,0.002011
slu_gather,period_ns,0.7407
slu_gather,power_mw,89.1658
slu_gather,setup_slack_ns,0.028454
slu_gather,synth_cells,18210
slu_gather,timed_endpoints,32585
slu_gather,wire_length_um,206600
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
