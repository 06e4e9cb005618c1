name,figure,value
trg_lane,cell_area_um2,461667
trg_lane,core_area_um2,980224
trg_lane,die_area_um2,998011
trg_lane,excepted_endpoints,132
trg_lane,exceptions,10
trg_lane,hold_slack_ns,0.095043
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,40.8566
trg_lane,setup_slack_ns,0.205666
trg_lane,synth_cells,15353
trg_lane,timed_endpoints,26188
trg_lane,wire_length_um,2.49227e+06
trg_top,bench_hit_to_s1_cycles,3
trg_top,bench_merge_hits_per_cycle,1
trg_top,cell_area_um2,967616
trg_top,core_area_um2,6.42027e+06
trg_top,die_area_um2,6.42524e+06
trg_top,excepted_endpoints,15242
trg_top,exceptions,12
trg_top,hold_slack_ns,0.161743
trg_top,max_delays_ns,7.5
trg_top,period_ns,7.5
trg_top,power_mw,200.087
trg_top,setup_slack_ns,0.53046
trg_top,synth_cells,41683
trg_top,timed_endpoints,46615
trg_top,wire_length_um,4.33139e+06
