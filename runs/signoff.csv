name,figure,value
bdu_lane,bench_rays_per_cycle,2
bdu_lane,bench_window_end_ns,351764
bdu_lane,bench_window_start_ns,335764
bdu_lane,cell_area_um2,345531
bdu_lane,core_area_um2,1.07613e+06
bdu_lane,die_area_um2,1.10814e+06
bdu_lane,excepted_endpoints,258
bdu_lane,exceptions,6
bdu_lane,hold_slack_ns,0.081563
bdu_lane,max_delays_ns,8
bdu_lane,period_ns,8
bdu_lane,power_mw,62.7543
bdu_lane,setup_slack_ns,0.632844
bdu_lane,synth_cells,20670
bdu_lane,timed_endpoints,9446
bdu_lane,wire_length_um,1.13118e+06
bdu_top,bench_rays_per_cycle,2
bdu_top,bench_window_end_ns,351764
bdu_top,bench_window_start_ns,335764
bdu_top,cell_area_um2,69881.6
bdu_top,core_area_um2,4.93627e+06
bdu_top,die_area_um2,4.93627e+06
bdu_top,die_aspect,1.33346
bdu_top,excepted_endpoints,924
bdu_top,exceptions,10
bdu_top,hold_slack_ns,0.112104
bdu_top,max_delays_ns,8
bdu_top,period_ns,8
bdu_top,power_mw,258.37
bdu_top,setup_slack_ns,1.06916
bdu_top,synth_cells,1928
bdu_top,timed_endpoints,4052
bdu_top,wire_length_um,688168
bdu_top_rev2,bench_rays_per_cycle,2
bdu_top_rev2,bench_window_end_ns,351764
bdu_top_rev2,bench_window_start_ns,335764
bdu_top_rev2,cell_area_um2,69881.6
bdu_top_rev2,core_area_um2,4.93627e+06
bdu_top_rev2,die_area_um2,4.93627e+06
bdu_top_rev2,die_aspect,1.33346
bdu_top_rev2,excepted_endpoints,924
bdu_top_rev2,exceptions,10
bdu_top_rev2,hold_slack_ns,0.112104
bdu_top_rev2,max_delays_ns,8
bdu_top_rev2,period_ns,8
bdu_top_rev2,power_mw,258.366
bdu_top_rev2,setup_slack_ns,1.06868
bdu_top_rev2,synth_cells,1927
bdu_top_rev2,timed_endpoints,4052
bdu_top_rev2,wire_length_um,689313
