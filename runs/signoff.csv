name,figure,value
dmfb,bench_symbols_per_matcher_cycle,8
dmfb,cell_area_um2,5926.19
dmfb,core_area_um2,35955
dmfb,die_area_um2,37623.4
dmfb,excepted_endpoints,8
dmfb,exceptions,6
dmfb,hold_slack_ns,0.012854
dmfb,max_delays_ns,3
dmfb,period_ns,1
dmfb,power_mw,161.961
dmfb,setup_slack_ns,0.149879
dmfb,synth_cells,32964
dmfb,timed_endpoints,35286
dmfb,wire_length_um,405640
dmfb_compact,bench_symbols_per_matcher_cycle,8
dmfb_compact,cell_area_um2,6026.79
dmfb_compact,core_area_um2,29349.4
dmfb_compact,die_area_um2,30857.3
dmfb_compact,excepted_endpoints,8
dmfb_compact,exceptions,6
dmfb_compact,hold_slack_ns,0.008384
dmfb_compact,max_delays_ns,3
dmfb_compact,period_ns,1
dmfb_compact,power_mw,162.159
dmfb_compact,setup_slack_ns,0.157276
dmfb_compact,synth_cells,33048
dmfb_compact,timed_endpoints,35490
dmfb_compact,wire_length_um,392650
dmfb_fast,bench_symbols_per_matcher_cycle,8
dmfb_fast,cell_area_um2,5926.25
dmfb_fast,core_area_um2,35955
dmfb_fast,die_area_um2,37623.4
dmfb_fast,excepted_endpoints,8
dmfb_fast,exceptions,6
dmfb_fast,hold_slack_ns,0.011531
dmfb_fast,max_delays_ns,2.499
dmfb_fast,period_ns,0.833
dmfb_fast,power_mw,193.989
dmfb_fast,setup_slack_ns,0.060678
dmfb_fast,synth_cells,32187
dmfb_fast,timed_endpoints,35322
dmfb_fast,wire_length_um,403886
dmfb_firstbeat,bench_symbols_per_matcher_cycle,8
dmfb_firstbeat,cell_area_um2,6112.88
dmfb_firstbeat,core_area_um2,30343.2
dmfb_firstbeat,die_area_um2,31879.1
dmfb_firstbeat,excepted_endpoints,8
dmfb_firstbeat,exceptions,6
dmfb_firstbeat,hold_slack_ns,0.007967
dmfb_firstbeat,max_delays_ns,3
dmfb_firstbeat,period_ns,1
dmfb_firstbeat,power_mw,165.48
dmfb_firstbeat,setup_slack_ns,0.138461
dmfb_firstbeat,synth_cells,33197
dmfb_firstbeat,timed_endpoints,35890
dmfb_firstbeat,wire_length_um,402254
dmfb_metal,bench_symbols_per_matcher_cycle,8
dmfb_metal,cell_area_um2,6071.62
dmfb_metal,core_area_um2,35955
dmfb_metal,die_area_um2,37623.4
dmfb_metal,excepted_endpoints,8
dmfb_metal,exceptions,6
dmfb_metal,hold_slack_ns,0.013229
dmfb_metal,max_delays_ns,3
dmfb_metal,period_ns,1
dmfb_metal,power_mw,162.136
dmfb_metal,setup_slack_ns,0.134429
dmfb_metal,synth_cells,33048
dmfb_metal,timed_endpoints,35496
dmfb_metal,wire_length_um,413191
dmfb_parity,bench_symbols_per_matcher_cycle,8
dmfb_parity,cell_area_um2,6149.38
dmfb_parity,core_area_um2,30343.2
dmfb_parity,die_area_um2,31879.1
dmfb_parity,excepted_endpoints,8
dmfb_parity,exceptions,6
dmfb_parity,hold_slack_ns,0.011542
dmfb_parity,max_delays_ns,3
dmfb_parity,period_ns,1
dmfb_parity,power_mw,165.707
dmfb_parity,setup_slack_ns,0.152604
dmfb_parity,synth_cells,33068
dmfb_parity,timed_endpoints,35758
dmfb_parity,wire_length_um,399330
dmfb_spare,bench_symbols_per_matcher_cycle,8
dmfb_spare,cell_area_um2,6071.62
dmfb_spare,core_area_um2,35955
dmfb_spare,die_area_um2,37623.4
dmfb_spare,excepted_endpoints,8
dmfb_spare,exceptions,6
dmfb_spare,hold_slack_ns,0.013459
dmfb_spare,max_delays_ns,3
dmfb_spare,period_ns,1
dmfb_spare,power_mw,162.125
dmfb_spare,setup_slack_ns,0.134588
dmfb_spare,synth_cells,32964
dmfb_spare,timed_endpoints,35478
dmfb_spare,wire_length_um,408569
dmfb_tone,bench_symbols_per_matcher_cycle,8
dmfb_tone,cell_area_um2,5942.04
dmfb_tone,core_area_um2,35955
dmfb_tone,die_area_um2,37623.4
dmfb_tone,excepted_endpoints,8
dmfb_tone,exceptions,6
dmfb_tone,hold_slack_ns,0.012855
dmfb_tone,max_delays_ns,3
dmfb_tone,period_ns,1
dmfb_tone,power_mw,161.979
dmfb_tone,setup_slack_ns,0.149879
dmfb_tone,synth_cells,33048
dmfb_tone,timed_endpoints,35322
dmfb_tone,wire_length_um,410895
