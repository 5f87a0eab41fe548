name,figure,value
bdu_lane,bench_rays_per_cycle,2
bdu_lane,bench_window_end_ns,359600
bdu_lane,bench_window_start_ns,345200
bdu_lane,cell_area_um2,357718
bdu_lane,core_area_um2,1.07613e+06
bdu_lane,die_area_um2,1.10814e+06
bdu_lane,excepted_endpoints,258
bdu_lane,exceptions,6
bdu_lane,hold_slack_ns,0.086545
bdu_lane,max_delays_ns,7.2
bdu_lane,period_ns,7.2
bdu_lane,power_mw,61.2619
bdu_lane,setup_slack_ns,0.153288
bdu_lane,synth_cells,20685
bdu_lane,timed_endpoints,9954
bdu_lane,wire_length_um,1.21259e+06
bdu_lane-8.0ns,bench_rays_per_cycle,2
bdu_lane-8.0ns,bench_window_end_ns,351764
bdu_lane-8.0ns,bench_window_start_ns,335764
bdu_lane-8.0ns,cell_area_um2,357718
bdu_lane-8.0ns,core_area_um2,1.07613e+06
bdu_lane-8.0ns,die_area_um2,1.10814e+06
bdu_lane-8.0ns,excepted_endpoints,258
bdu_lane-8.0ns,exceptions,6
bdu_lane-8.0ns,hold_slack_ns,0.086545
bdu_lane-8.0ns,max_delays_ns,7.2
bdu_lane-8.0ns,period_ns,8
bdu_lane-8.0ns,power_mw,55.1253
bdu_lane-8.0ns,setup_slack_ns,0.953288
bdu_lane-8.0ns,synth_cells,20685
bdu_lane-8.0ns,timed_endpoints,9954
bdu_lane-8.0ns,wire_length_um,1.21259e+06
bdu_lane_s1,bench_rays_per_cycle,2
bdu_lane_s1,bench_window_end_ns,335639
bdu_lane_s1,bench_window_start_ns,321239
bdu_lane_s1,cell_area_um2,281764
bdu_lane_s1,core_area_um2,960923
bdu_lane_s1,die_area_um2,991180
bdu_lane_s1,excepted_endpoints,244
bdu_lane_s1,exceptions,6
bdu_lane_s1,hold_slack_ns,0.077876
bdu_lane_s1,max_delays_ns,7.2
bdu_lane_s1,period_ns,7.2
bdu_lane_s1,power_mw,55.2227
bdu_lane_s1,setup_slack_ns,0.072682
bdu_lane_s1,synth_cells,16817
bdu_lane_s1,timed_endpoints,7604
bdu_lane_s1,wire_length_um,1.0449e+06
bdu_lane_s1-8.0ns,bench_rays_per_cycle,2
bdu_lane_s1-8.0ns,bench_window_end_ns,328452
bdu_lane_s1-8.0ns,bench_window_start_ns,312452
bdu_lane_s1-8.0ns,cell_area_um2,281764
bdu_lane_s1-8.0ns,core_area_um2,960923
bdu_lane_s1-8.0ns,die_area_um2,991180
bdu_lane_s1-8.0ns,excepted_endpoints,244
bdu_lane_s1-8.0ns,exceptions,6
bdu_lane_s1-8.0ns,hold_slack_ns,0.077876
bdu_lane_s1-8.0ns,max_delays_ns,7.2
bdu_lane_s1-8.0ns,period_ns,8
bdu_lane_s1-8.0ns,power_mw,49.7134
bdu_lane_s1-8.0ns,setup_slack_ns,0.872682
bdu_lane_s1-8.0ns,synth_cells,16817
bdu_lane_s1-8.0ns,timed_endpoints,7604
bdu_lane_s1-8.0ns,wire_length_um,1.0449e+06
bdu_top,bench_rays_per_cycle,2
bdu_top,bench_window_end_ns,359600
bdu_top,bench_window_start_ns,345200
bdu_top,cell_area_um2,98148.2
bdu_top,core_area_um2,4.93627e+06
bdu_top,die_area_um2,4.93627e+06
bdu_top,die_aspect,1.33346
bdu_top,excepted_endpoints,1446
bdu_top,exceptions,10
bdu_top,hold_slack_ns,0.092864
bdu_top,max_delays_ns,7.2
bdu_top,period_ns,7.2
bdu_top,power_mw,255.302
bdu_top,setup_slack_ns,1.02459
bdu_top,synth_cells,2980
bdu_top,timed_endpoints,5618
bdu_top,wire_length_um,746399
bdu_top_s1,bench_rays_per_cycle,2
bdu_top_s1,bench_window_end_ns,335639
bdu_top_s1,bench_window_start_ns,321239
bdu_top_s1,cell_area_um2,97170.2
bdu_top_s1,core_area_um2,4.44487e+06
bdu_top_s1,die_area_um2,4.44487e+06
bdu_top_s1,die_aspect,1.33346
bdu_top_s1,excepted_endpoints,1446
bdu_top_s1,exceptions,10
bdu_top_s1,hold_slack_ns,0.094029
bdu_top_s1,max_delays_ns,7.2
bdu_top_s1,period_ns,7.2
bdu_top_s1,power_mw,230.994
bdu_top_s1,setup_slack_ns,1.1574
bdu_top_s1,synth_cells,2973
bdu_top_s1,timed_endpoints,5618
bdu_top_s1,wire_length_um,721062
