name,figure,value
pot_trigger,bench_event_cycles,177
pot_trigger,bench_event_spacing,111
pot_trigger,bench_pass_cycles,37
pot_trigger,bench_shower_cycles,11
pot_trigger,bench_stream_end_ns,89754
pot_trigger,bench_stream_start_ns,14809
pot_trigger,cell_area_um2,1.916e+06
pot_trigger,core_area_um2,5.23145e+06
pot_trigger,die_area_um2,5.43806e+06
pot_trigger,excepted_endpoints,4004
pot_trigger,exceptions,4
pot_trigger,hold_slack_ns,0.019651
pot_trigger,max_delays_ns,23.333
pot_trigger,period_ns,6.666
pot_trigger,power_mw,123.662
pot_trigger,setup_slack_ns,0.058315
pot_trigger,synth_cells,93415
pot_trigger,timed_endpoints,70200
pot_trigger,wire_length_um,6.69356e+06
pot_trigger_eco,bench_event_cycles,177
pot_trigger_eco,bench_event_spacing,111
pot_trigger_eco,bench_pass_cycles,37
pot_trigger_eco,bench_shower_cycles,11
pot_trigger_eco,bench_stream_end_ns,89601
pot_trigger_eco,bench_stream_start_ns,14675
pot_trigger_eco,cell_area_um2,1.9167e+06
pot_trigger_eco,core_area_um2,5.23145e+06
pot_trigger_eco,die_area_um2,5.43806e+06
pot_trigger_eco,eco_cells,52
pot_trigger_eco,excepted_endpoints,4016
pot_trigger_eco,exceptions,4
pot_trigger_eco,hold_slack_ns,0.019882
pot_trigger_eco,max_delays_ns,23.333
pot_trigger_eco,period_ns,6.666
pot_trigger_eco,power_mw,123.782
pot_trigger_eco,setup_slack_ns,0.058335
pot_trigger_eco,synth_cells,93444
pot_trigger_eco,timed_endpoints,70236
pot_trigger_eco,wire_length_um,6.69969e+06
pot_trigger_lp,bench_event_cycles,177
pot_trigger_lp,bench_event_spacing,111
pot_trigger_lp,bench_pass_cycles,37
pot_trigger_lp,bench_shower_cycles,11
pot_trigger_lp,bench_stream_end_ns,89601
pot_trigger_lp,bench_stream_start_ns,14675
pot_trigger_lp,cell_area_um2,1.84999e+06
pot_trigger_lp,core_area_um2,5.23145e+06
pot_trigger_lp,die_area_um2,5.43806e+06
pot_trigger_lp,excepted_endpoints,4004
pot_trigger_lp,exceptions,4
pot_trigger_lp,hold_slack_ns,0.058382
pot_trigger_lp,max_delays_ns,23.333
pot_trigger_lp,period_ns,6.666
pot_trigger_lp,power_mw,72.3006
pot_trigger_lp,setup_slack_ns,0.064289
pot_trigger_lp,synth_cells,77864
pot_trigger_lp,timed_endpoints,71270
pot_trigger_lp,wire_length_um,6.39769e+06
