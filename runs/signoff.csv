name,figure,value
tce,bench_frame_barrier_apply_cycles,335
tce,bench_lanes,8
tce,bench_reuse_cycles_per_block,8
tce,bench_reuse_fill_cycles,19
tce,bench_reuse_latency_cycles,19
tce,bench_search_cycles_per_block,16
tce,bench_search_fill_cycles,57
tce,cell_area_um2,10459
tce,core_area_um2,21163.9
tce,die_area_um2,21836.3
tce,excepted_endpoints,2209
tce,exceptions,17
tce,hold_slack_ns,0.003283
tce,max_delays_ns,6.6734
tce,period_ns,0.6734
tce,power_mw,65.6085
tce,search_lane_cycles_per_block,128
tce,setup_slack_ns,0.01189
tce,synth_cells,62944
tce,timed_endpoints,61842
tce,wire_length_um,351371
tce_fast,bench_frame_barrier_apply_cycles,373
tce_fast,bench_lanes,8
tce_fast,bench_reuse_cycles_per_block,8
tce_fast,bench_reuse_fill_cycles,19
tce_fast,bench_reuse_latency_cycles,19
tce_fast,bench_search_cycles_per_block,16
tce_fast,bench_search_fill_cycles,57
tce_fast,cell_area_um2,10859.2
tce_fast,core_area_um2,21163.9
tce_fast,die_area_um2,21836.3
tce_fast,excepted_endpoints,2508
tce_fast,exceptions,17
tce_fast,hold_slack_ns,0.003823
tce_fast,max_delays_ns,6.6122
tce_fast,period_ns,0.6122
tce_fast,power_mw,71.2504
tce_fast,search_lane_cycles_per_block,128
tce_fast,setup_slack_ns,0.011248
tce_fast,synth_cells,63801
tce_fast,timed_endpoints,62438
tce_fast,wire_length_um,361271
tce_frame_stats,bench_frame_barrier_apply_cycles,335
tce_frame_stats,bench_lanes,8
tce_frame_stats,bench_reuse_cycles_per_block,8
tce_frame_stats,bench_reuse_fill_cycles,19
tce_frame_stats,bench_reuse_latency_cycles,19
tce_frame_stats,bench_search_cycles_per_block,16
tce_frame_stats,bench_search_fill_cycles,57
tce_frame_stats,cell_area_um2,10559.2
tce_frame_stats,core_area_um2,21163.9
tce_frame_stats,die_area_um2,21836.3
tce_frame_stats,excepted_endpoints,2501
tce_frame_stats,exceptions,17
tce_frame_stats,hold_slack_ns,0.003283
tce_frame_stats,max_delays_ns,6.6734
tce_frame_stats,period_ns,0.6734
tce_frame_stats,power_mw,65.7829
tce_frame_stats,search_lane_cycles_per_block,128
tce_frame_stats,setup_slack_ns,0.01189
tce_frame_stats,synth_cells,64475
tce_frame_stats,timed_endpoints,62418
tce_frame_stats,wire_length_um,369188
tce_spares,bench_frame_barrier_apply_cycles,335
tce_spares,bench_lanes,8
tce_spares,bench_reuse_cycles_per_block,8
tce_spares,bench_reuse_fill_cycles,19
tce_spares,bench_reuse_latency_cycles,19
tce_spares,bench_search_cycles_per_block,16
tce_spares,bench_search_fill_cycles,57
tce_spares,cell_area_um2,10724.8
tce_spares,core_area_um2,21163.9
tce_spares,die_area_um2,21836.3
tce_spares,excepted_endpoints,2501
tce_spares,exceptions,17
tce_spares,hold_slack_ns,0.003116
tce_spares,max_delays_ns,6.6734
tce_spares,period_ns,0.6734
tce_spares,power_mw,66.0492
tce_spares,search_lane_cycles_per_block,128
tce_spares,setup_slack_ns,0.011652
tce_spares,synth_cells,64475
tce_spares,timed_endpoints,62418
tce_spares,wire_length_um,371171
tce_stall,bench_frame_barrier_apply_cycles,335
tce_stall,bench_lanes,8
tce_stall,bench_reuse_cycles_per_block,8
tce_stall,bench_reuse_fill_cycles,19
tce_stall,bench_reuse_latency_cycles,19
tce_stall,bench_search_cycles_per_block,16
tce_stall,bench_search_fill_cycles,57
tce_stall,cell_area_um2,10724.8
tce_stall,core_area_um2,21163.9
tce_stall,die_area_um2,21836.3
tce_stall,excepted_endpoints,2509
tce_stall,exceptions,19
tce_stall,hold_slack_ns,0.003116
tce_stall,max_delays_ns,6.6734
tce_stall,period_ns,0.6734
tce_stall,power_mw,66.0538
tce_stall,search_lane_cycles_per_block,128
tce_stall,setup_slack_ns,0.011652
tce_stall,synth_cells,65154
tce_stall,timed_endpoints,62430
tce_stall,wire_length_um,371845
tce_std,bench_frame_barrier_apply_cycles,335
tce_std,bench_lanes,8
tce_std,bench_reuse_cycles_per_block,8
tce_std,bench_reuse_fill_cycles,19
tce_std,bench_reuse_latency_cycles,19
tce_std,bench_search_cycles_per_block,16
tce_std,bench_search_fill_cycles,57
tce_std,cell_area_um2,10469.6
tce_std,core_area_um2,21163.9
tce_std,die_area_um2,21836.3
tce_std,excepted_endpoints,2508
tce_std,exceptions,17
tce_std,hold_slack_ns,0.004377
tce_std,max_delays_ns,6.6734
tce_std,period_ns,0.6734
tce_std,power_mw,65.1507
tce_std,search_lane_cycles_per_block,128
tce_std,setup_slack_ns,0.012511
tce_std,synth_cells,63087
tce_std,timed_endpoints,62438
tce_std,wire_length_um,354151
