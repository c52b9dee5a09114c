name,figure,value
ptx_top,bench_snapshot_cycles,5793
ptx_top,cell_area_um2,1.98576e+06
ptx_top,core_area_um2,5.36754e+06
ptx_top,die_area_um2,9.2796e+06
ptx_top,excepted_endpoints,12526
ptx_top,exceptions,31
ptx_top,hold_slack_ns,0.069031
ptx_top,max_delays_ns,114.999
ptx_top,multicycles,3
ptx_top,period_ns,8.333
ptx_top,power_mw,139.424
ptx_top,setup_slack_ns,0.202678
ptx_top,synth_cells,98289
ptx_top,timed_endpoints,63429
ptx_top,wire_length_um,7.53086e+06
