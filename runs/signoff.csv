name,figure,value
dcn_offset,bench_lanes,4
dcn_offset,bench_sample_latency,9
dcn_offset,bench_tile_cycles,13288
dcn_offset,cell_area_um2,1397.65
dcn_offset,core_area_um2,5731.69
dcn_offset,die_area_um2,6063.41
dcn_offset,excepted_endpoints,0
dcn_offset,exceptions,2
dcn_offset,hold_slack_ns,0.015893
dcn_offset,period_ns,0.909
dcn_offset,power_mw,19.661
dcn_offset,setup_slack_ns,0.014442
dcn_offset,synth_cells,7797
dcn_offset,timed_endpoints,8076
dcn_offset,wire_length_um,40667.8
dcn_tile,bench_lanes,4
dcn_tile,bench_sample_latency,9
dcn_tile,bench_tile_cycles,13288
dcn_tile,cell_area_um2,2632.03
dcn_tile,core_area_um2,13431.1
dcn_tile,die_area_um2,13982.8
dcn_tile,excepted_endpoints,0
dcn_tile,exceptions,2
dcn_tile,hold_slack_ns,0.012468
dcn_tile,period_ns,0.909
dcn_tile,power_mw,76.6324
dcn_tile,setup_slack_ns,0.002575
dcn_tile,synth_cells,15239
dcn_tile,timed_endpoints,10304
dcn_tile,wire_length_um,130553
dcn_top,bench_lanes,4
dcn_top,bench_sample_latency,9
dcn_top,bench_tile_cycles,13288
dcn_top,cell_area_um2,2466.12
dcn_top,core_area_um2,78883.9
dcn_top,die_area_um2,80943
dcn_top,excepted_endpoints,560
dcn_top,exceptions,8
dcn_top,hold_slack_ns,0.011431
dcn_top,max_delays_ns,5.909
dcn_top,period_ns,0.909
dcn_top,power_mw,332.128
dcn_top,setup_slack_ns,0
dcn_top,synth_cells,5877
dcn_top,tile_cycles_times_lanes,53152
dcn_top,timed_endpoints,12120
dcn_top,wire_length_um,248151
