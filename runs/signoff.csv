name,figure,value
ptx_top,bench_snapshot_cycles,5793
ptx_top,cell_area_um2,1.97837e+06
ptx_top,core_area_um2,5.36754e+06
ptx_top,die_area_um2,9.2796e+06
ptx_top,excepted_endpoints,12506
ptx_top,exceptions,31
ptx_top,hold_slack_ns,0.070527
ptx_top,max_delays_ns,114.999
ptx_top,multicycles,3
ptx_top,period_ns,8.333
ptx_top,power_mw,139.885
ptx_top,setup_slack_ns,0.092792
ptx_top,synth_cells,98068
ptx_top,timed_endpoints,63387
ptx_top,wire_length_um,7.59733e+06
