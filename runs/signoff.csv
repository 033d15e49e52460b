name,figure,value
fmap_lane,bench_ingress_accept_pct,99.97
fmap_lane,cell_area_um2,2329.99
fmap_lane,core_area_um2,3304.05
fmap_lane,die_area_um2,3573.25
fmap_lane,excepted_endpoints,2564
fmap_lane,exceptions,32
fmap_lane,hold_slack_ns,0.009641
fmap_lane,max_delays_ns,4.06667
fmap_lane,period_ns,0.88889
fmap_lane,power_mw,8.22164
fmap_lane,setup_slack_ns,0.026041
fmap_lane,synth_cells,10418
fmap_lane,timed_endpoints,24906
fmap_lane,wire_length_um,94920.2
