name,figure,value
rau-a,bench_lane_products,4
rau-a,bench_tile_cycles,65876
rau-a,bench_tile_end_ns,59951.1
rau-a,bench_tile_start_ns,1189.7
rau-a,cell_area_um2,3721.56
rau-a,core_area_um2,158615
rau-a,die_area_um2,160616
rau-a,excepted_endpoints,756
rau-a,exceptions,16
rau-a,hold_slack_ns,0.005799
rau-a,max_delays_ns,0.8928
rau-a,period_ns,0.8928
rau-a,power_mw,242.859
rau-a,setup_slack_ns,0.007175
rau-a,synth_cells,10390
rau-a,tile_cycles_per_8_products,32938
rau-a,timed_endpoints,21527
rau-a,wire_length_um,672945
rau-b,bench_lane_products,4
rau-b,bench_tile_cycles,65876
rau-b,bench_tile_end_ns,59951.1
rau-b,bench_tile_start_ns,1189.7
rau-b,cell_area_um2,3640.23
rau-b,core_area_um2,152029
rau-b,die_area_um2,154010
rau-b,excepted_endpoints,756
rau-b,exceptions,16
rau-b,hold_slack_ns,0.016182
rau-b,max_delays_ns,0.8928
rau-b,period_ns,0.8928
rau-b,power_mw,242.595
rau-b,setup_slack_ns,0.002129
rau-b,synth_cells,10390
rau-b,tile_cycles_per_8_products,32938
rau-b,timed_endpoints,21527
rau-b,wire_length_um,675436
rau_lane,bench_lane_products,4
rau_lane,bench_tile_cycles,65876
rau_lane,bench_tile_end_ns,59951.1
rau_lane,bench_tile_start_ns,1189.7
rau_lane,cell_area_um2,6479.54
rau_lane,core_area_um2,16965.5
rau_lane,die_area_um2,17254.3
rau_lane,excepted_endpoints,0
rau_lane,exceptions,4
rau_lane,hold_slack_ns,0.009124
rau_lane,period_ns,0.8928
rau_lane,power_mw,39.3209
rau_lane,setup_slack_ns,0.0335
rau_lane,synth_cells,36530
rau_lane,timed_endpoints,37558
rau_lane,wire_length_um,234416
rau_prefix-a,bench_lane_products,4
rau_prefix-a,bench_tile_cycles,65876
rau_prefix-a,bench_tile_end_ns,59951.1
rau_prefix-a,bench_tile_start_ns,1189.7
rau_prefix-a,cell_area_um2,1474.59
rau_prefix-a,core_area_um2,14221.2
rau_prefix-a,die_area_um2,14486.6
rau_prefix-a,excepted_endpoints,0
rau_prefix-a,exceptions,4
rau_prefix-a,hold_slack_ns,0.008733
rau_prefix-a,period_ns,0.8928
rau_prefix-a,power_mw,77.6342
rau_prefix-a,setup_slack_ns,0.057589
rau_prefix-a,synth_cells,6886
rau_prefix-a,timed_endpoints,11590
rau_prefix-a,wire_length_um,133842
rau_prefix-b,bench_lane_products,4
rau_prefix-b,bench_tile_cycles,65876
rau_prefix-b,bench_tile_end_ns,59951.1
rau_prefix-b,bench_tile_start_ns,1189.7
rau_prefix-b,cell_area_um2,1476.09
rau_prefix-b,core_area_um2,11152.5
rau_prefix-b,die_area_um2,14396.2
rau_prefix-b,excepted_endpoints,0
rau_prefix-b,exceptions,4
rau_prefix-b,hold_slack_ns,0.011769
rau_prefix-b,period_ns,0.8928
rau_prefix-b,power_mw,77.6065
rau_prefix-b,setup_slack_ns,0.057109
rau_prefix-b,synth_cells,6886
rau_prefix-b,timed_endpoints,11590
rau_prefix-b,wire_length_um,154615
