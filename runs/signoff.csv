name,figure,value
trg_lane,bench_hit_to_s1_cycles,3
trg_lane,bench_merge_hits_per_cycle,1
trg_lane,cell_area_um2,437526
trg_lane,core_area_um2,980224
trg_lane,die_area_um2,998011
trg_lane,excepted_endpoints,138
trg_lane,exceptions,10
trg_lane,hold_slack_ns,0.090673
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,40.7361
trg_lane,setup_slack_ns,0.239587
trg_lane,synth_cells,14616
trg_lane,timed_endpoints,26687
trg_lane,wire_length_um,2.29977e+06
trg_top,bench_hit_to_s1_cycles,3
trg_top,bench_merge_hits_per_cycle,1
trg_top,cell_area_um2,1.00519e+06
trg_top,core_area_um2,6.24152e+06
trg_top,die_area_um2,6.24648e+06
trg_top,excepted_endpoints,15410
trg_top,exceptions,12
trg_top,hold_slack_ns,0.160021
trg_top,max_delays_ns,7.5
trg_top,period_ns,7.5
trg_top,power_mw,200.714
trg_top,setup_slack_ns,0.323752
trg_top,synth_cells,41510
trg_top,timed_endpoints,46783
trg_top,wire_length_um,4.33219e+06
