name,figure,value
gouda_trk,bench_lane_samples_per_cycle,1.7534
gouda_trk,cell_area_um2,989149
gouda_trk,core_area_um2,2.18434e+06
gouda_trk,die_area_um2,4.99067e+06
gouda_trk,excepted_endpoints,929
gouda_trk,exceptions,22
gouda_trk,hold_slack_ns,0.069096
gouda_trk,max_delays_ns,8.145
gouda_trk,period_ns,8.145
gouda_trk,power_mw,51.5709
gouda_trk,setup_slack_ns,0.088865
gouda_trk,synth_cells,55139
gouda_trk,timed_endpoints,37365
gouda_trk,wire_length_um,4.37578e+06
