name,figure,value
arc_lane,bench_lane_pixels_per_clock,8
arc_lane,bench_latency_cycles,14
arc_lane,bench_pixels_per_clock,32
arc_lane,cell_area_um2,538425
arc_lane,core_area_um2,2.03208e+06
arc_lane,die_area_um2,2.06001e+06
arc_lane,excepted_endpoints,0
arc_lane,exceptions,4
arc_lane,hold_slack_ns,0.118478
arc_lane,period_ns,8.47
arc_lane,power_mw,69.112
arc_lane,setup_slack_ns,1.03435
arc_lane,synth_cells,21803
arc_lane,timed_endpoints,46494
arc_lane,wire_length_um,2.29488e+06
arc_lane_130mhz,bench_lane_pixels_per_clock,8
arc_lane_130mhz,bench_latency_cycles,14
arc_lane_130mhz,bench_pixels_per_clock,32
arc_lane_130mhz,cell_area_um2,538425
arc_lane_130mhz,core_area_um2,2.03208e+06
arc_lane_130mhz,die_area_um2,2.06001e+06
arc_lane_130mhz,excepted_endpoints,0
arc_lane_130mhz,exceptions,4
arc_lane_130mhz,hold_slack_ns,0.118478
arc_lane_130mhz,period_ns,7.69
arc_lane_130mhz,power_mw,76.1181
arc_lane_130mhz,setup_slack_ns,0.278354
arc_lane_130mhz,synth_cells,21803
arc_lane_130mhz,timed_endpoints,46494
arc_lane_130mhz,wire_length_um,2.29488e+06
mekong_arc,bench_lane_pixels_per_clock,8
mekong_arc,bench_latency_cycles,14
mekong_arc,bench_pixels_per_clock,32
mekong_arc,cell_area_um2,272343
mekong_arc,core_area_um2,1.03267e+07
mekong_arc,die_area_um2,1.0469e+07
mekong_arc,excepted_endpoints,4486
mekong_arc,exceptions,15
mekong_arc,hold_slack_ns,0.085324
mekong_arc,max_delays_ns,58.47
mekong_arc,period_ns,8.47
mekong_arc,power_mw,286.754
mekong_arc,setup_slack_ns,1.10075
mekong_arc,synth_cells,6994
mekong_arc,timed_endpoints,25263
mekong_arc,wire_length_um,1.66329e+06
mekong_arc_130mhz,bench_lane_pixels_per_clock,8
mekong_arc_130mhz,bench_latency_cycles,14
mekong_arc_130mhz,bench_pixels_per_clock,32
mekong_arc_130mhz,cell_area_um2,272343
mekong_arc_130mhz,core_area_um2,1.03267e+07
mekong_arc_130mhz,die_area_um2,1.0469e+07
mekong_arc_130mhz,excepted_endpoints,4486
mekong_arc_130mhz,exceptions,15
mekong_arc_130mhz,hold_slack_ns,0.085324
mekong_arc_130mhz,max_delays_ns,57.69
mekong_arc_130mhz,period_ns,7.69
mekong_arc_130mhz,power_mw,315.768
mekong_arc_130mhz,setup_slack_ns,0.344748
mekong_arc_130mhz,synth_cells,6994
mekong_arc_130mhz,timed_endpoints,25263
mekong_arc_130mhz,wire_length_um,1.66329e+06
