name,figure,value
ptx_top,bench_snapshot_cycles,5689
ptx_top,cell_area_um2,1.96927e+06
ptx_top,core_area_um2,5.36754e+06
ptx_top,die_area_um2,9.2796e+06
ptx_top,excepted_endpoints,10773
ptx_top,exceptions,30
ptx_top,hold_slack_ns,0.080572
ptx_top,max_delays_ns,124.999
ptx_top,multicycles,3
ptx_top,period_ns,8.333
ptx_top,power_mw,139.196
ptx_top,setup_slack_ns,0.020399
ptx_top,synth_cells,96969
ptx_top,timed_endpoints,62483
ptx_top,wire_length_um,7.60404e+06
