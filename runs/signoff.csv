name,figure,value
trg_lane,bench_hit_to_s1_cycles,3
trg_lane,bench_merge_hits_per_cycle,1
trg_lane,cell_area_um2,468591
trg_lane,core_area_um2,1.07362e+06
trg_lane,die_area_um2,1.09227e+06
trg_lane,excepted_endpoints,198
trg_lane,exceptions,12
trg_lane,hold_slack_ns,0.117995
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,58.8169
trg_lane,setup_slack_ns,0.653166
trg_lane,synth_cells,19850
trg_lane,timed_endpoints,26441
trg_lane,wire_length_um,2.49847e+06
trg_top,bench_hit_to_s1_cycles,3
trg_top,bench_merge_hits_per_cycle,1
trg_top,cell_area_um2,951996
trg_top,core_area_um2,6.68545e+06
trg_top,die_area_um2,6.69058e+06
trg_top,excepted_endpoints,15156
trg_top,exceptions,12
trg_top,hold_slack_ns,0.167973
trg_top,max_delays_ns,7.5
trg_top,period_ns,7.5
trg_top,power_mw,300.967
trg_top,setup_slack_ns,0.218161
trg_top,synth_cells,44313
trg_top,timed_endpoints,46577
trg_top,wire_length_um,4.32362e+06
