name,figure,value
eco_slu,bench_colliding_fill_beats_per_cycle,1
eco_slu,bench_colliding_kernel_stall_cycles,215
eco_slu,bench_gather_requests_per_cycle,1
eco_slu,bench_kernel_reads_per_cycle,1
eco_slu,bench_parity_swap_after_last_beat_2_word,43
eco_slu,bench_parity_swap_after_last_beat_8_word,45
eco_slu,bench_parity_swap_after_last_beat_8_word_reads_on,105
eco_slu,bench_strided_beats_per_cycle,1
eco_slu,cell_area_um2,14190.5
eco_slu,cells_added_or_moved,0
eco_slu,core_area_um2,120179
eco_slu,die_area_um2,120940
eco_slu,excepted_endpoints,59610
eco_slu,exceptions,9
eco_slu,hold_slack_ns,0.003993
eco_slu,max_delays_ns,10.7407
eco_slu,period_ns,0.7407
eco_slu,power_mw,313.75
eco_slu,setup_slack_ns,0.004123
eco_slu,synth_cells,44887
eco_slu,timed_endpoints,103480
eco_slu,wire_length_um,683308
eco_slu_gather,bench_colliding_fill_beats_per_cycle,1
eco_slu_gather,bench_colliding_kernel_stall_cycles,215
eco_slu_gather,bench_gather_requests_per_cycle,1
eco_slu_gather,bench_kernel_reads_per_cycle,1
eco_slu_gather,bench_parity_swap_after_last_beat_2_word,43
eco_slu_gather,bench_parity_swap_after_last_beat_8_word,45
eco_slu_gather,bench_parity_swap_after_last_beat_8_word_reads_on,105
eco_slu_gather,bench_strided_beats_per_cycle,1
eco_slu_gather,cell_area_um2,4768.16
eco_slu_gather,cells_added_or_moved,0
eco_slu_gather,core_area_um2,10002
eco_slu_gather,die_area_um2,10265.2
eco_slu_gather,excepted_endpoints,0
eco_slu_gather,exceptions,1
eco_slu_gather,hold_slack_ns,0.003027
eco_slu_gather,period_ns,0.7407
eco_slu_gather,power_mw,89.0657
eco_slu_gather,setup_slack_ns,0.018811
eco_slu_gather,synth_cells,18250
eco_slu_gather,timed_endpoints,40161
eco_slu_gather,wire_length_um,209317
eco_slu_lane,bench_colliding_fill_beats_per_cycle,1
eco_slu_lane,bench_colliding_kernel_stall_cycles,215
eco_slu_lane,bench_gather_requests_per_cycle,1
eco_slu_lane,bench_kernel_reads_per_cycle,1
eco_slu_lane,bench_parity_swap_after_last_beat_2_word,43
eco_slu_lane,bench_parity_swap_after_last_beat_8_word,45
eco_slu_lane,bench_parity_swap_after_last_beat_8_word_reads_on,105
eco_slu_lane,bench_strided_beats_per_cycle,1
eco_slu_lane,cell_area_um2,5878.8
eco_slu_lane,cells_added_or_moved,292
eco_slu_lane,core_area_um2,16919
eco_slu_lane,die_area_um2,17218.1
eco_slu_lane,excepted_endpoints,0
eco_slu_lane,exceptions,1
eco_slu_lane,hold_slack_ns,0.002673
eco_slu_lane,period_ns,0.7407
eco_slu_lane,power_mw,50.3176
eco_slu_lane,setup_slack_ns,0.036964
eco_slu_lane,synth_cells,19468
eco_slu_lane,timed_endpoints,55091
eco_slu_lane,wire_length_um,217956
slu,bench_colliding_fill_beats_per_cycle,1
slu,bench_colliding_kernel_stall_cycles,3068
slu,bench_gather_requests_per_cycle,1
slu,bench_kernel_reads_per_cycle,1
slu,bench_strided_beats_per_cycle,1
slu,cell_area_um2,14190.5
slu,core_area_um2,120179
slu,die_area_um2,120940
slu,excepted_endpoints,59610
slu,exceptions,9
slu,hold_slack_ns,0.003993
slu,max_delays_ns,10.7407
slu,period_ns,0.7407
slu,power_mw,310.264
slu,setup_slack_ns,0.004123
slu,synth_cells,44887
slu,timed_endpoints,103480
slu,wire_length_um,683308
slu_gather,bench_colliding_fill_beats_per_cycle,1
slu_gather,bench_colliding_kernel_stall_cycles,3068
slu_gather,bench_gather_requests_per_cycle,1
slu_gather,bench_kernel_reads_per_cycle,1
slu_gather,bench_strided_beats_per_cycle,1
slu_gather,cell_area_um2,4768.16
slu_gather,core_area_um2,10002
slu_gather,die_area_um2,10265.2
slu_gather,excepted_endpoints,0
slu_gather,exceptions,1
slu_gather,hold_slack_ns,0.003027
slu_gather,period_ns,0.7407
slu_gather,power_mw,88.9443
slu_gather,setup_slack_ns,0.018811
slu_gather,synth_cells,18250
slu_gather,timed_endpoints,40161
slu_gather,wire_length_um,209317
slu_lane,bench_colliding_fill_beats_per_cycle,1
slu_lane,bench_colliding_kernel_stall_cycles,3068
slu_lane,bench_gather_requests_per_cycle,1
slu_lane,bench_kernel_reads_per_cycle,1
slu_lane,bench_strided_beats_per_cycle,1
slu_lane,cell_area_um2,5855.65
slu_lane,core_area_um2,16919
slu_lane,die_area_um2,17218.1
slu_lane,excepted_endpoints,0
slu_lane,exceptions,1
slu_lane,hold_slack_ns,8.1e-05
slu_lane,period_ns,0.7407
slu_lane,power_mw,49.5884
slu_lane,setup_slack_ns,0.05535
slu_lane,synth_cells,19454
slu_lane,timed_endpoints,55011
slu_lane,wire_length_um,213827
