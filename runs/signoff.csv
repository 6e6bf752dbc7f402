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
