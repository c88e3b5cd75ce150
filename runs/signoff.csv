name,figure,value
dmfb,bench_symbols_per_matcher_cycle,8
dmfb,cell_area_um2,6064.03
dmfb,core_area_um2,35955
dmfb,die_area_um2,37623.4
dmfb,excepted_endpoints,8
dmfb,exceptions,6
dmfb,hold_slack_ns,0.005742
dmfb,max_delays_ns,3
dmfb,period_ns,1
dmfb,power_mw,162.022
dmfb,setup_slack_ns,0.050852
dmfb,synth_cells,33113
dmfb,timed_endpoints,35286
dmfb,wire_length_um,401418
