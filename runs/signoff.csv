name,figure,value
epn_part,bench_anchor_cycles,512
epn_part,bench_nonanchor_cycles,800
epn_part,bench_slot_latency_cycles,6
epn_part,cell_area_um2,7090.36
epn_part,core_area_um2,26585.8
epn_part,die_area_um2,26829
epn_part,excepted_endpoints,0
epn_part,exceptions,4
epn_part,hold_slack_ns,0.005253
epn_part,period_ns,0.943
epn_part,power_mw,54.3341
epn_part,setup_slack_ns,0.046495
epn_part,synth_cells,30459
epn_part,timed_endpoints,47248
epn_part,wire_length_um,499217
epn_part_eco,bench_anchor_cycles,512
epn_part_eco,bench_nonanchor_cycles,800
epn_part_eco,bench_slot_latency_cycles,6
epn_part_eco,cell_area_um2,7106.31
epn_part_eco,core_area_um2,26585.8
epn_part_eco,die_area_um2,26829
epn_part_eco,eco_cells_changed,666
epn_part_eco,excepted_endpoints,0
epn_part_eco,exceptions,4
epn_part_eco,hold_slack_ns,0.005253
epn_part_eco,period_ns,0.943
epn_part_eco,power_mw,54.3389
epn_part_eco,setup_slack_ns,0.04001
epn_part_eco,synth_cells,30737
epn_part_eco,timed_endpoints,47248
epn_part_eco,wire_length_um,500374
epn_part_eco2,bench_anchor_cycles,512
epn_part_eco2,bench_nonanchor_cycles,800
epn_part_eco2,bench_slot_latency_cycles,6
epn_part_eco2,cell_area_um2,7106.31
epn_part_eco2,core_area_um2,26585.8
epn_part_eco2,die_area_um2,26829
epn_part_eco2,eco_metal_cells_changed,0
epn_part_eco2,excepted_endpoints,0
epn_part_eco2,exceptions,4
epn_part_eco2,hold_slack_ns,0.005253
epn_part_eco2,period_ns,0.943
epn_part_eco2,power_mw,54.3394
epn_part_eco2,setup_slack_ns,0.04001
epn_part_eco2,synth_cells,30640
epn_part_eco2,timed_endpoints,47248
epn_part_eco2,wire_length_um,500506
epn_part_fast,bench_anchor_cycles,512
epn_part_fast,bench_nonanchor_cycles,800
epn_part_fast,bench_slot_latency_cycles,6
epn_part_fast,cell_area_um2,7208.26
epn_part_fast,core_area_um2,26585.8
epn_part_fast,die_area_um2,26829
epn_part_fast,excepted_endpoints,0
epn_part_fast,exceptions,4
epn_part_fast,hold_slack_ns,0.006128
epn_part_fast,period_ns,0.833
epn_part_fast,power_mw,61.5076
epn_part_fast,setup_slack_ns,0.010939
epn_part_fast,synth_cells,30796
epn_part_fast,timed_endpoints,47716
epn_part_fast,wire_length_um,477013
epn_top,bench_anchor_cycles,512
epn_top,bench_nonanchor_cycles,800
epn_top,bench_slot_latency_cycles,6
epn_top,cell_area_um2,3764.63
epn_top,core_area_um2,145354
epn_top,die_area_um2,146128
epn_top,excepted_endpoints,400
epn_top,exceptions,11
epn_top,hold_slack_ns,0.008249
epn_top,max_delays_ns,14.886
epn_top,period_ns,0.943
epn_top,power_mw,224.741
epn_top,setup_slack_ns,0.029708
epn_top,synth_cells,11225
epn_top,timed_endpoints,25232
epn_top,wire_length_um,837145
epn_top_eco,bench_anchor_cycles,512
epn_top_eco,bench_nonanchor_cycles,800
epn_top_eco,bench_slot_latency_cycles,6
epn_top_eco,cell_area_um2,3764.63
epn_top_eco,core_area_um2,145354
epn_top_eco,die_area_um2,146128
epn_top_eco,eco_top_cells_changed,0
epn_top_eco,excepted_endpoints,400
epn_top_eco,exceptions,11
epn_top_eco,hold_slack_ns,0.008249
epn_top_eco,max_delays_ns,14.886
epn_top_eco,period_ns,0.943
epn_top_eco,power_mw,224.761
epn_top_eco,setup_slack_ns,0.029708
epn_top_eco,synth_cells,11225
epn_top_eco,timed_endpoints,25232
epn_top_eco,wire_length_um,837145
epn_top_eco2,bench_anchor_cycles,512
epn_top_eco2,bench_nonanchor_cycles,800
epn_top_eco2,bench_slot_latency_cycles,6
epn_top_eco2,cell_area_um2,3764.63
epn_top_eco2,core_area_um2,145354
epn_top_eco2,die_area_um2,146128
epn_top_eco2,eco_top_cells_changed,0
epn_top_eco2,excepted_endpoints,400
epn_top_eco2,exceptions,11
epn_top_eco2,hold_slack_ns,0.008249
epn_top_eco2,max_delays_ns,14.886
epn_top_eco2,period_ns,0.943
epn_top_eco2,power_mw,224.763
epn_top_eco2,setup_slack_ns,0.029708
epn_top_eco2,synth_cells,11225
epn_top_eco2,timed_endpoints,25232
epn_top_eco2,wire_length_um,837145
epn_top_fast,bench_anchor_cycles,512
epn_top_fast,bench_nonanchor_cycles,800
epn_top_fast,bench_slot_latency_cycles,6
epn_top_fast,cell_area_um2,4144
epn_top_fast,core_area_um2,145354
epn_top_fast,die_area_um2,146128
epn_top_fast,excepted_endpoints,400
epn_top_fast,exceptions,11
epn_top_fast,hold_slack_ns,0.005793
epn_top_fast,max_delays_ns,14.666
epn_top_fast,period_ns,0.833
epn_top_fast,power_mw,254.623
epn_top_fast,setup_slack_ns,0.04315
epn_top_fast,synth_cells,11304
epn_top_fast,timed_endpoints,25232
epn_top_fast,wire_length_um,857286
