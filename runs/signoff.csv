name,figure,value
pot_trigger,bench_event_cycles,177
pot_trigger,bench_event_spacing,111
pot_trigger,bench_pass_cycles,37
pot_trigger,bench_shower_cycles,11
pot_trigger,bench_stream_end_ns,89601
pot_trigger,bench_stream_start_ns,14675
pot_trigger,cell_area_um2,1.92546e+06
pot_trigger,core_area_um2,5.23145e+06
pot_trigger,die_area_um2,5.43806e+06
pot_trigger,excepted_endpoints,4000
pot_trigger,exceptions,4
pot_trigger,hold_slack_ns,0.022075
pot_trigger,max_delays_ns,23.333
pot_trigger,period_ns,6.666
pot_trigger,power_mw,128.161
pot_trigger,setup_slack_ns,0.155408
pot_trigger,synth_cells,93096
pot_trigger,timed_endpoints,70194
pot_trigger,wire_length_um,6.71142e+06
pot_trigger_eco,bench_event_cycles,177
pot_trigger_eco,bench_event_spacing,111
pot_trigger_eco,bench_pass_cycles,37
pot_trigger_eco,bench_shower_cycles,11
pot_trigger_eco,bench_stream_end_ns,89601
pot_trigger_eco,bench_stream_start_ns,14675
pot_trigger_eco,cell_area_um2,1.92618e+06
pot_trigger_eco,core_area_um2,5.23145e+06
pot_trigger_eco,die_area_um2,5.43806e+06
pot_trigger_eco,eco_cells,55
pot_trigger_eco,excepted_endpoints,4012
pot_trigger_eco,exceptions,4
pot_trigger_eco,hold_slack_ns,0.022315
pot_trigger_eco,max_delays_ns,23.333
pot_trigger_eco,period_ns,6.666
pot_trigger_eco,power_mw,128.22
pot_trigger_eco,setup_slack_ns,0.155562
pot_trigger_eco,synth_cells,93172
pot_trigger_eco,timed_endpoints,70230
pot_trigger_eco,wire_length_um,6.71678e+06
pot_trigger_lp,bench_event_cycles,177
pot_trigger_lp,bench_event_spacing,111
pot_trigger_lp,bench_pass_cycles,37
pot_trigger_lp,bench_shower_cycles,11
pot_trigger_lp,bench_stream_end_ns,89601
pot_trigger_lp,bench_stream_start_ns,14675
pot_trigger_lp,cell_area_um2,1.82168e+06
pot_trigger_lp,core_area_um2,5.23145e+06
pot_trigger_lp,die_area_um2,5.43806e+06
pot_trigger_lp,excepted_endpoints,4000
pot_trigger_lp,exceptions,4
pot_trigger_lp,hold_slack_ns,0.032752
pot_trigger_lp,max_delays_ns,23.333
pot_trigger_lp,period_ns,6.666
pot_trigger_lp,power_mw,70.1512
pot_trigger_lp,setup_slack_ns,0.023205
pot_trigger_lp,synth_cells,77879
pot_trigger_lp,timed_endpoints,71264
pot_trigger_lp,wire_length_um,6.48088e+06
pot_trigger_lp_eco,bench_event_cycles,177
pot_trigger_lp_eco,bench_event_spacing,111
pot_trigger_lp_eco,bench_pass_cycles,37
pot_trigger_lp_eco,bench_shower_cycles,11
pot_trigger_lp_eco,bench_stream_end_ns,89601
pot_trigger_lp_eco,bench_stream_start_ns,14675
pot_trigger_lp_eco,cell_area_um2,1.82168e+06
pot_trigger_lp_eco,core_area_um2,5.23145e+06
pot_trigger_lp_eco,die_area_um2,5.43806e+06
pot_trigger_lp_eco,eco_cells,6
pot_trigger_lp_eco,excepted_endpoints,4012
pot_trigger_lp_eco,exceptions,4
pot_trigger_lp_eco,hold_slack_ns,0.032752
pot_trigger_lp_eco,max_delays_ns,23.333
pot_trigger_lp_eco,metal_only_cells,0
pot_trigger_lp_eco,period_ns,6.666
pot_trigger_lp_eco,power_mw,70.2014
pot_trigger_lp_eco,setup_slack_ns,0.023195
pot_trigger_lp_eco,synth_cells,77906
pot_trigger_lp_eco,timed_endpoints,71300
pot_trigger_lp_eco,wire_length_um,6.48485e+06
