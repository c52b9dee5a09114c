name,figure,value
ptx_top,bench_snapshot_cycles,5689
ptx_top,cell_area_um2,1.98698e+06
ptx_top,core_area_um2,5.36754e+06
ptx_top,die_area_um2,9.2796e+06
ptx_top,excepted_endpoints,10787
ptx_top,exceptions,30
ptx_top,hold_slack_ns,0.083097
ptx_top,max_delays_ns,124.999
ptx_top,multicycles,3
ptx_top,period_ns,8.333
ptx_top,power_mw,141.57
ptx_top,setup_slack_ns,0.065298
ptx_top,synth_cells,96969
ptx_top,timed_endpoints,62490
ptx_top,wire_length_um,8.41773e+06
