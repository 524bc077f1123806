name,figure,value
egf,bench_lane_cells_per_cycle,1
egf,bench_release_latency_cycles,17
egf,cell_area_um2,9589.32
egf,core_area_um2,48461.7
egf,die_area_um2,49427.2
egf,excepted_endpoints,8
egf,exceptions,10
egf,hold_slack_ns,0.007903
egf,logic_power_mw,12.892
egf,max_delays_ns,2.811
egf,period_ns,0.937
egf,power_mw,72.3211
egf,setup_slack_ns,0.125632
egf,synth_cells,56240
egf,timed_endpoints,42974
egf,wire_length_um,578187
egf_1200,bench_lane_cells_per_cycle,1
egf_1200,bench_release_latency_cycles,17
egf_1200,cell_area_um2,9589.32
egf_1200,core_area_um2,48461.7
egf_1200,die_area_um2,49427.2
egf_1200,excepted_endpoints,8
egf_1200,exceptions,10
egf_1200,hold_slack_ns,0.007903
egf_1200,logic_power_mw,14.489
egf_1200,max_delays_ns,2.499
egf_1200,period_ns,0.833
egf_1200,power_mw,81.2473
egf_1200,setup_slack_ns,0.021632
egf_1200,synth_cells,56240
egf_1200,timed_endpoints,42974
egf_1200,wire_length_um,578187
egf_split,bench_lane_cells_per_cycle,1
egf_split,bench_release_latency_cycles,17
egf_split,cell_area_um2,9541.34
egf_split,core_area_um2,48461.7
egf_split,die_area_um2,49427.2
egf_split,excepted_endpoints,8
egf_split,exceptions,10
egf_split,hold_slack_ns,0.006532
egf_split,logic_power_mw,14.5826
egf_split,max_delays_ns,2.499
egf_split,period_ns,0.833
egf_split,power_mw,95.0934
egf_split,setup_slack_ns,0.019389
egf_split,synth_cells,56223
egf_split,timed_endpoints,43066
egf_split,wire_length_um,615028
egf_sq,bench_lane_cells_per_cycle,1
egf_sq,bench_release_latency_cycles,17
egf_sq,cell_area_um2,9552.61
egf_sq,core_area_um2,39093.6
egf_sq,die_area_um2,39952.4
egf_sq,excepted_endpoints,8
egf_sq,exceptions,10
egf_sq,hold_slack_ns,0.008739
egf_sq,max_delays_ns,2.499
egf_sq,period_ns,0.833
egf_sq,power_mw,79.5928
egf_sq,setup_slack_ns,0.020729
egf_sq,synth_cells,56240
egf_sq,timed_endpoints,42990
egf_sq,wire_length_um,449014
