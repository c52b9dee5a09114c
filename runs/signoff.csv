name,figure,value
ptx_top,cell_area_um2,2.10298e+06
ptx_top,core_area_um2,5.29974e+06
ptx_top,die_area_um2,9.1945e+06
ptx_top,excepted_endpoints,10326
ptx_top,exceptions,28
ptx_top,hold_slack_ns,-0.029061
ptx_top,max_delays_ns,124.999
ptx_top,multicycles,3
ptx_top,period_ns,8.333
ptx_top,power_mw,139.014
ptx_top,setup_slack_ns,-1.25052
ptx_top,timed_endpoints,61038
ptx_top,wire_length_um,8.42991e+06
