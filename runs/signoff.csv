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
epn_top,bench_anchor_cycles,512
epn_top,bench_nonanchor_cycles,800
epn_top,bench_slot_latency_cycles,6
epn_top,cell_area_um2,4509.64
epn_top,core_area_um2,140903
epn_top,die_area_um2,141675
epn_top,excepted_endpoints,562
epn_top,exceptions,10
epn_top,hold_slack_ns,0.006326
epn_top,max_delays_ns,5.943
epn_top,period_ns,0.943
epn_top,power_mw,224.794
epn_top,setup_slack_ns,0.035999
epn_top,synth_cells,11210
epn_top,timed_endpoints,25236
epn_top,wire_length_um,1.14865e+06
