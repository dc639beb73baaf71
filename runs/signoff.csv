name,figure,value
notchback_ddt,bench_symbol_cycles,93077
notchback_ddt,cell_area_um2,1.05247e+06
notchback_ddt,core_area_um2,3.44288e+06
notchback_ddt,die_area_um2,3.52541e+06
notchback_ddt,die_aspect,1.48949
notchback_ddt,excepted_endpoints,15093
notchback_ddt,exceptions,21
notchback_ddt,hold_slack_ns,0.013531
notchback_ddt,max_delays_ns,61.7075
notchback_ddt,period_ns,8.333
notchback_ddt,power_mw,60.6483
notchback_ddt,setup_slack_ns,0.193733
notchback_ddt,synth_cells,62083
notchback_ddt,timed_endpoints,88279
notchback_ddt,wire_length_um,3.64592e+06
