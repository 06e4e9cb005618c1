name,figure,value
trg_lane,bench_hit_to_s1_cycles,3
trg_lane,bench_merge_hits_per_cycle,1
trg_lane,cell_area_um2,470031
trg_lane,core_area_um2,1.07362e+06
trg_lane,die_area_um2,1.09227e+06
trg_lane,excepted_endpoints,138
trg_lane,exceptions,10
trg_lane,hold_slack_ns,0.117664
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,58.8576
trg_lane,setup_slack_ns,0.573416
trg_lane,synth_cells,19850
trg_lane,timed_endpoints,26441
trg_lane,wire_length_um,2.50425e+06
trg_top,bench_hit_to_s1_cycles,3
trg_top,bench_merge_hits_per_cycle,1
trg_top,cell_area_um2,952391
trg_top,core_area_um2,6.68545e+06
trg_top,die_area_um2,6.69058e+06
trg_top,excepted_endpoints,15156
trg_top,exceptions,12
trg_top,hold_slack_ns,0.161548
trg_top,max_delays_ns,7.5
trg_top,period_ns,7.5
trg_top,power_mw,300.289
trg_top,setup_slack_ns,0.383913
trg_top,synth_cells,44321
trg_top,timed_endpoints,46577
trg_top,wire_length_um,4.29269e+06
