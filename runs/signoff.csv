name,figure,value
rubavu_sdd,bench_dense_tile_interval_cycles,4792
rubavu_sdd,bench_lanes,4
rubavu_sdd,bench_output_latency_cycles,3640
rubavu_sdd,bench_solve_cycles,168
rubavu_sdd,bench_tile_interval_cycles,4665
rubavu_sdd,cell_area_um2,2.46059e+06
rubavu_sdd,core_area_um2,5.73223e+06
rubavu_sdd,dense_map_interval_excess_cycles,-106
rubavu_sdd,die_area_um2,5.97359e+06
rubavu_sdd,excepted_endpoints,36
rubavu_sdd,exceptions,4
rubavu_sdd,hold_slack_ns,0.038141
rubavu_sdd,max_delays_ns,6.896
rubavu_sdd,output_latency_excess_cycles,-246
rubavu_sdd,period_ns,6.896
rubavu_sdd,power_mw,111.711
rubavu_sdd,setup_slack_ns,0.26078
rubavu_sdd,synth_cells,138442
rubavu_sdd,tile_interval_excess_cycles,-233
rubavu_sdd,timed_endpoints,77125
rubavu_sdd,wire_length_um,9.18785e+06
rubavu_sdd_150,bench_dense_tile_interval_cycles,4792
rubavu_sdd_150,bench_lanes,4
rubavu_sdd_150,bench_output_latency_cycles,3640
rubavu_sdd_150,bench_solve_cycles,168
rubavu_sdd_150,bench_tile_interval_cycles,4665
rubavu_sdd_150,cell_area_um2,2.46063e+06
rubavu_sdd_150,core_area_um2,5.73223e+06
rubavu_sdd_150,dense_map_interval_excess_cycles,-106
rubavu_sdd_150,die_area_um2,5.97359e+06
rubavu_sdd_150,eco_touched_cells,15
rubavu_sdd_150,excepted_endpoints,36
rubavu_sdd_150,exceptions,4
rubavu_sdd_150,hold_slack_ns,0.062211
rubavu_sdd_150,max_delays_ns,6.666
rubavu_sdd_150,output_latency_excess_cycles,-246
rubavu_sdd_150,period_ns,6.666
rubavu_sdd_150,power_mw,115.564
rubavu_sdd_150,setup_slack_ns,0.092098
rubavu_sdd_150,synth_cells,138442
rubavu_sdd_150,tile_interval_excess_cycles,-233
rubavu_sdd_150,timed_endpoints,77125
rubavu_sdd_150,wire_length_um,9.18789e+06
rubavu_sdd_150_v2,bench_dense_tile_interval_cycles,4792
rubavu_sdd_150_v2,bench_lanes,4
rubavu_sdd_150_v2,bench_output_latency_cycles,3640
rubavu_sdd_150_v2,bench_solve_cycles,168
rubavu_sdd_150_v2,bench_tile_interval_cycles,4665
rubavu_sdd_150_v2,cell_area_um2,2.46063e+06
rubavu_sdd_150_v2,core_area_um2,5.73223e+06
rubavu_sdd_150_v2,dense_map_interval_excess_cycles,-106
rubavu_sdd_150_v2,die_area_um2,5.97359e+06
rubavu_sdd_150_v2,excepted_endpoints,36
rubavu_sdd_150_v2,exceptions,4
rubavu_sdd_150_v2,hold_slack_ns,0.062215
rubavu_sdd_150_v2,max_delays_ns,6.666
rubavu_sdd_150_v2,output_latency_excess_cycles,-246
rubavu_sdd_150_v2,period_ns,6.666
rubavu_sdd_150_v2,power_mw,115.61
rubavu_sdd_150_v2,setup_slack_ns,0.091481
rubavu_sdd_150_v2,synth_cells,138496
rubavu_sdd_150_v2,tile_interval_excess_cycles,-233
rubavu_sdd_150_v2,timed_endpoints,77150
rubavu_sdd_150_v2,wire_length_um,9.22419e+06
rubavu_sdd_v2,bench_dense_tile_interval_cycles,4792
rubavu_sdd_v2,bench_lanes,4
rubavu_sdd_v2,bench_output_latency_cycles,3640
rubavu_sdd_v2,bench_solve_cycles,168
rubavu_sdd_v2,bench_tile_interval_cycles,4665
rubavu_sdd_v2,cell_area_um2,2.46059e+06
rubavu_sdd_v2,core_area_um2,5.73223e+06
rubavu_sdd_v2,dense_map_interval_excess_cycles,-106
rubavu_sdd_v2,die_area_um2,5.97359e+06
rubavu_sdd_v2,excepted_endpoints,36
rubavu_sdd_v2,exceptions,4
rubavu_sdd_v2,hold_slack_ns,0.038052
rubavu_sdd_v2,max_delays_ns,6.896
rubavu_sdd_v2,output_latency_excess_cycles,-246
rubavu_sdd_v2,period_ns,6.896
rubavu_sdd_v2,power_mw,111.755
rubavu_sdd_v2,setup_slack_ns,0.257896
rubavu_sdd_v2,synth_cells,138496
rubavu_sdd_v2,tile_interval_excess_cycles,-233
rubavu_sdd_v2,timed_endpoints,77150
rubavu_sdd_v2,wire_length_um,9.22414e+06
