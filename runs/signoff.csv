name,figure,value
gouda_trk,bench_lane_samples_per_cycle,1.7534
gouda_trk,cell_area_um2,1.04104e+06
gouda_trk,core_area_um2,2.18434e+06
gouda_trk,die_area_um2,4.99067e+06
gouda_trk,excepted_endpoints,927
gouda_trk,exceptions,22
gouda_trk,hold_slack_ns,0.087185
gouda_trk,max_delays_ns,8.145
gouda_trk,period_ns,8.145
gouda_trk,power_mw,49.4886
gouda_trk,setup_slack_ns,0.107105
gouda_trk,synth_cells,56268
gouda_trk,timed_endpoints,40548
gouda_trk,wire_length_um,4.70189e+06
