name,figure,value
dcn_offset,bench_lanes,4
dcn_offset,bench_sample_latency,9
dcn_offset,bench_tile_cycles,13288
dcn_offset,cell_area_um2,1361.35
dcn_offset,core_area_um2,5731.69
dcn_offset,die_area_um2,6063.41
dcn_offset,excepted_endpoints,0
dcn_offset,exceptions,2
dcn_offset,hold_slack_ns,0.014978
dcn_offset,period_ns,0.909
dcn_offset,power_mw,19.6389
dcn_offset,setup_slack_ns,0.023928
dcn_offset,synth_cells,7797
dcn_offset,timed_endpoints,8076
dcn_offset,wire_length_um,40173.9
dcn_offset_eco,bench_lanes,4
dcn_offset_eco,bench_sample_latency,9
dcn_offset_eco,bench_tile_cycles,13288
dcn_offset_eco,cell_area_um2,1368.61
dcn_offset_eco,core_area_um2,5731.69
dcn_offset_eco,die_area_um2,6063.41
dcn_offset_eco,excepted_endpoints,0
dcn_offset_eco,exceptions,2
dcn_offset_eco,hold_slack_ns,0.014999
dcn_offset_eco,period_ns,0.909
dcn_offset_eco,power_mw,19.6649
dcn_offset_eco,setup_slack_ns,0.020771
dcn_offset_eco,synth_cells,7905
dcn_offset_eco,timed_endpoints,8074
dcn_offset_eco,wire_length_um,40931.1
dcn_tile,bench_lanes,4
dcn_tile,bench_sample_latency,9
dcn_tile,bench_tile_cycles,13288
dcn_tile,cell_area_um2,2563.91
dcn_tile,core_area_um2,13431.1
dcn_tile,die_area_um2,13982.8
dcn_tile,excepted_endpoints,0
dcn_tile,exceptions,2
dcn_tile,hold_slack_ns,0.009613
dcn_tile,period_ns,0.909
dcn_tile,power_mw,76.5069
dcn_tile,setup_slack_ns,0.026901
dcn_tile,synth_cells,15239
dcn_tile,timed_endpoints,10304
dcn_tile,wire_length_um,129905
dcn_top,bench_lanes,4
dcn_top,bench_sample_latency,9
dcn_top,bench_tile_cycles,13288
dcn_top,cell_area_um2,1729.86
dcn_top,core_area_um2,78883.9
dcn_top,die_area_um2,80943
dcn_top,excepted_endpoints,2138
dcn_top,exceptions,9
dcn_top,hold_slack_ns,0.011023
dcn_top,max_delays_ns,5.909
dcn_top,period_ns,0.909
dcn_top,power_mw,330.744
dcn_top,setup_slack_ns,0
dcn_top,synth_cells,5877
dcn_top,tile_cycles_times_lanes,53152
dcn_top,timed_endpoints,12140
dcn_top,wire_length_um,240769
dcn_top_eco,bench_lanes,4
dcn_top_eco,bench_sample_latency,9
dcn_top_eco,bench_tile_cycles,13288
dcn_top_eco,cell_area_um2,1734.19
dcn_top_eco,core_area_um2,78883.9
dcn_top_eco,die_area_um2,80943
dcn_top_eco,excepted_endpoints,2143
dcn_top_eco,exceptions,9
dcn_top_eco,hold_slack_ns,0.011023
dcn_top_eco,max_delays_ns,5.909
dcn_top_eco,period_ns,0.909
dcn_top_eco,power_mw,330.763
dcn_top_eco,setup_slack_ns,0
dcn_top_eco,synth_cells,5893
dcn_top_eco,tile_cycles_times_lanes,53152
dcn_top_eco,timed_endpoints,12150
dcn_top_eco,wire_length_um,242714
