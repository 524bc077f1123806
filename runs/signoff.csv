name,figure,value
egf,bench_lane_cells_per_cycle,1
egf,bench_release_latency_cycles,17
egf,cell_area_um2,9226.09
egf,core_area_um2,48461.7
egf,die_area_um2,49427.2
egf,excepted_endpoints,8
egf,exceptions,10
egf,hold_slack_ns,0.007671
egf,max_delays_ns,2.811
egf,period_ns,0.937
egf,power_mw,71.9889
egf,setup_slack_ns,0.02837
egf,synth_cells,54880
egf,timed_endpoints,42858
egf,wire_length_um,553076
egf_eco,bench_lane_cells_per_cycle,1
egf_eco,bench_release_latency_cycles,17
egf_eco,cell_area_um2,9226.09
egf_eco,core_area_um2,48461.7
egf_eco,die_area_um2,49427.2
egf_eco,excepted_endpoints,8
egf_eco,exceptions,10
egf_eco,hold_slack_ns,0.007671
egf_eco,max_delays_ns,2.811
egf_eco,period_ns,0.937
egf_eco,power_mw,71.9879
egf_eco,setup_slack_ns,0.028067
egf_eco,synth_cells,54022
egf_eco,timed_endpoints,42906
egf_eco,wire_length_um,556941
