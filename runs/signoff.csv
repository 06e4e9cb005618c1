name,figure,value
trg_lane,cell_area_um2,464655
trg_lane,core_area_um2,980224
trg_lane,die_area_um2,998011
trg_lane,excepted_endpoints,132
trg_lane,exceptions,10
trg_lane,hold_slack_ns,0.123601
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,42.0601
trg_lane,setup_slack_ns,0.236687
trg_lane,synth_cells,15353
trg_lane,timed_endpoints,26188
trg_lane,wire_length_um,2.48934e+06
trg_top,bench_hit_to_s1_cycles,3
trg_top,bench_merge_hits_per_cycle,1
trg_top,cell_area_um2,974955
trg_top,core_area_um2,6.42027e+06
trg_top,die_area_um2,6.42524e+06
trg_top,excepted_endpoints,15242
trg_top,exceptions,12
trg_top,hold_slack_ns,0.163894
trg_top,max_delays_ns,7.5
trg_top,period_ns,7.5
trg_top,power_mw,205.667
trg_top,setup_slack_ns,0.265924
trg_top,synth_cells,41611
trg_top,timed_endpoints,46615
trg_top,wire_length_um,4.4174e+06
