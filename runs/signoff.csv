name,figure,value
fmap_lane,bench_ingress_accept_pct,99.97
fmap_lane,cell_area_um2,2333.73
fmap_lane,core_area_um2,3304.05
fmap_lane,die_area_um2,3573.25
fmap_lane,excepted_endpoints,4472
fmap_lane,exceptions,33
fmap_lane,hold_slack_ns,0.007516
fmap_lane,max_delays_ns,4.06667
fmap_lane,period_ns,0.88889
fmap_lane,power_mw,8.21912
fmap_lane,setup_slack_ns,0.03149
fmap_lane,synth_cells,10418
fmap_lane,timed_endpoints,24906
fmap_lane,wire_length_um,94963.7
fmap_lane_spares,bench_ingress_accept_pct,99.97
fmap_lane_spares,cell_area_um2,2370.75
fmap_lane_spares,core_area_um2,3295.15
fmap_lane_spares,die_area_um2,3564.12
fmap_lane_spares,excepted_endpoints,4472
fmap_lane_spares,exceptions,33
fmap_lane_spares,hold_slack_ns,0.008673
fmap_lane_spares,max_delays_ns,4.06667
fmap_lane_spares,period_ns,0.88889
fmap_lane_spares,power_mw,8.26531
fmap_lane_spares,setup_slack_ns,0.061002
fmap_lane_spares,synth_cells,10365
fmap_lane_spares,timed_endpoints,24906
fmap_lane_spares,wire_length_um,94553.2
fmap_top,bench_ingress_accept_pct,99.97
fmap_top,cell_area_um2,5958.92
fmap_top,core_area_um2,87020.6
fmap_top,die_area_um2,88436.9
fmap_top,excepted_endpoints,7992
fmap_top,exceptions,45
fmap_top,hold_slack_ns,0.008608
fmap_top,max_delays_ns,3.66667
fmap_top,period_ns,0.88889
fmap_top,power_mw,159.34
fmap_top,setup_slack_ns,0.027158
fmap_top,synth_cells,22547
fmap_top,timed_endpoints,79416
fmap_top,wire_length_um,1.33112e+06
fmap_top_eco1,bench_ingress_accept_pct,99.97
fmap_top_eco1,cell_area_um2,5960.01
fmap_top_eco1,core_area_um2,87020.6
fmap_top_eco1,die_area_um2,88436.9
fmap_top_eco1,excepted_endpoints,7992
fmap_top_eco1,exceptions,45
fmap_top_eco1,hold_slack_ns,0.008608
fmap_top_eco1,max_delays_ns,3.66667
fmap_top_eco1,period_ns,0.88889
fmap_top_eco1,power_mw,159.365
fmap_top_eco1,setup_slack_ns,0.027154
fmap_top_eco1,synth_cells,22662
fmap_top_eco1,timed_endpoints,79416
fmap_top_eco1,wire_length_um,1.33132e+06
fmap_top_spares,bench_ingress_accept_pct,99.97
fmap_top_spares,cell_area_um2,5987.17
fmap_top_spares,core_area_um2,87020.6
fmap_top_spares,die_area_um2,88436.9
fmap_top_spares,excepted_endpoints,8004
fmap_top_spares,exceptions,45
fmap_top_spares,hold_slack_ns,0.003101
fmap_top_spares,max_delays_ns,3.66667
fmap_top_spares,period_ns,0.88889
fmap_top_spares,power_mw,160.403
fmap_top_spares,setup_slack_ns,0.017299
fmap_top_spares,synth_cells,22591
fmap_top_spares,timed_endpoints,79425
fmap_top_spares,wire_length_um,1.33101e+06
