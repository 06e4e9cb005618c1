name,figure,value
trg_lane,bench_hit_to_s1_cycles,3
trg_lane,bench_merge_hits_per_cycle,1
trg_lane,cell_area_um2,453693
trg_lane,core_area_um2,980224
trg_lane,die_area_um2,998011
trg_lane,excepted_endpoints,138
trg_lane,exceptions,10
trg_lane,hold_slack_ns,0.089917
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,42.5905
trg_lane,setup_slack_ns,0.330347
trg_lane,synth_cells,14809
trg_lane,timed_endpoints,27453
trg_lane,wire_length_um,2.54206e+06
trg_top,bench_hit_to_s1_cycles,3
trg_top,bench_merge_hits_per_cycle,1
trg_top,cell_area_um2,1.0011e+06
trg_top,core_area_um2,6.40538e+06
trg_top,die_area_um2,6.41034e+06
trg_top,excepted_endpoints,15410
trg_top,exceptions,12
trg_top,hold_slack_ns,0.165008
trg_top,max_delays_ns,7.5
trg_top,period_ns,7.5
trg_top,power_mw,208.205
trg_top,setup_slack_ns,0.356294
trg_top,synth_cells,41573
trg_top,timed_endpoints,46783
trg_top,wire_length_um,4.34278e+06
