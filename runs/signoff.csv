name,figure,value
trg_lane,bench_hit_to_s1_cycles,3
trg_lane,bench_merge_hits_per_cycle,1
trg_lane,cell_area_um2,445735
trg_lane,core_area_um2,980224
trg_lane,die_area_um2,998011
trg_lane,excepted_endpoints,132
trg_lane,exceptions,10
trg_lane,hold_slack_ns,0.084843
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,41.0096
trg_lane,setup_slack_ns,0.133048
trg_lane,synth_cells,15353
trg_lane,timed_endpoints,26188
trg_lane,wire_length_um,2.43545e+06
trg_top,bench_hit_to_s1_cycles,3
trg_top,bench_merge_hits_per_cycle,1
trg_top,cell_area_um2,1.00291e+06
trg_top,core_area_um2,6.42027e+06
trg_top,die_area_um2,6.42524e+06
trg_top,excepted_endpoints,15242
trg_top,exceptions,12
trg_top,hold_slack_ns,0.164904
trg_top,max_delays_ns,7.5
trg_top,period_ns,7.5
trg_top,power_mw,201.833
trg_top,setup_slack_ns,0.080399
trg_top,synth_cells,41683
trg_top,timed_endpoints,46615
trg_top,wire_length_um,4.35651e+06
