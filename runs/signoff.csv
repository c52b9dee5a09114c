name,figure,value
ptx_top,bench_snapshot_cycles,5793
ptx_top,cell_area_um2,1.98264e+06
ptx_top,core_area_um2,5.36754e+06
ptx_top,die_area_um2,9.2796e+06
ptx_top,excepted_endpoints,10981
ptx_top,exceptions,30
ptx_top,hold_slack_ns,0.059625
ptx_top,max_delays_ns,124.999
ptx_top,multicycles,3
ptx_top,period_ns,8.333
ptx_top,power_mw,140.789
ptx_top,setup_slack_ns,0.202494
ptx_top,synth_cells,96675
ptx_top,timed_endpoints,63152
ptx_top,wire_length_um,7.53708e+06
