name,figure,value
rau-a,bench_lane_products,4
rau-a,bench_tile_cycles,65876
rau-a,bench_tile_end_ns,59954.7
rau-a,bench_tile_start_ns,1193.3
rau-a,cell_area_um2,4082.36
rau-a,core_area_um2,156921
rau-a,die_area_um2,158917
rau-a,excepted_endpoints,888
rau-a,exceptions,16
rau-a,hold_slack_ns,0.015696
rau-a,max_delays_ns,0.8928
rau-a,period_ns,0.8928
rau-a,power_mw,239.694
rau-a,setup_slack_ns,0.013903
rau-a,synth_cells,10697
rau-a,tile_cycles_per_8_products,32938
rau-a,timed_endpoints,21827
rau-a,wire_length_um,708317
rau-b,bench_lane_products,4
rau-b,bench_tile_cycles,65876
rau-b,bench_tile_end_ns,59954.7
rau-b,bench_tile_start_ns,1193.3
rau-b,cell_area_um2,3611.29
rau-b,core_area_um2,150524
rau-b,die_area_um2,152500
rau-b,excepted_endpoints,888
rau-b,exceptions,16
rau-b,hold_slack_ns,9.9e-05
rau-b,max_delays_ns,0.8928
rau-b,period_ns,0.8928
rau-b,power_mw,238.999
rau-b,setup_slack_ns,0.021129
rau-b,synth_cells,10697
rau-b,tile_cycles_per_8_products,32938
rau-b,timed_endpoints,21827
rau-b,wire_length_um,694724
rau_lane,bench_lane_products,4
rau_lane,bench_tile_cycles,65876
rau_lane,bench_tile_end_ns,59951.1
rau_lane,bench_tile_start_ns,1189.7
rau_lane,cell_area_um2,6517.36
rau_lane,core_area_um2,16575
rau_lane,die_area_um2,16861.1
rau_lane,excepted_endpoints,0
rau_lane,exceptions,4
rau_lane,hold_slack_ns,0.007559
rau_lane,period_ns,0.8928
rau_lane,power_mw,38.3372
rau_lane,setup_slack_ns,0.03422
rau_lane,synth_cells,36454
rau_lane,timed_endpoints,37602
rau_lane,wire_length_um,221769
rau_prefix-a,bench_lane_products,4
rau_prefix-a,bench_tile_cycles,65876
rau_prefix-a,bench_tile_end_ns,59951.1
rau_prefix-a,bench_tile_start_ns,1189.7
rau_prefix-a,cell_area_um2,1440.58
rau_prefix-a,core_area_um2,14087.8
rau_prefix-a,die_area_um2,14351.7
rau_prefix-a,excepted_endpoints,0
rau_prefix-a,exceptions,4
rau_prefix-a,hold_slack_ns,0.008689
rau_prefix-a,period_ns,0.8928
rau_prefix-a,power_mw,77.5068
rau_prefix-a,setup_slack_ns,0.048847
rau_prefix-a,synth_cells,6886
rau_prefix-a,timed_endpoints,11590
rau_prefix-a,wire_length_um,130166
rau_prefix-b,bench_lane_products,4
rau_prefix-b,bench_tile_cycles,65876
rau_prefix-b,bench_tile_end_ns,59951.1
rau_prefix-b,bench_tile_start_ns,1189.7
rau_prefix-b,cell_area_um2,1501.9
rau_prefix-b,core_area_um2,14020.6
rau_prefix-b,die_area_um2,14290.8
rau_prefix-b,excepted_endpoints,0
rau_prefix-b,exceptions,4
rau_prefix-b,hold_slack_ns,0.014024
rau_prefix-b,period_ns,0.8928
rau_prefix-b,power_mw,77.4693
rau_prefix-b,setup_slack_ns,0.051146
rau_prefix-b,synth_cells,6886
rau_prefix-b,timed_endpoints,11590
rau_prefix-b,wire_length_um,145546
