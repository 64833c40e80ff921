name,figure,value
nueces_csc,bench_bin_cycles,15
nueces_csc,cell_area_um2,1.0286e+06
nueces_csc,core_area_um2,3.18867e+06
nueces_csc,die_area_um2,3.34981e+06
nueces_csc,excepted_endpoints,1016
nueces_csc,exceptions,40
nueces_csc,hold_slack_ns,0.095956
nueces_csc,max_delays_ns,25
nueces_csc,multicycles,3
nueces_csc,period_ns,8.333
nueces_csc,power_mw,38.9307
nueces_csc,setup_slack_ns,1.12929
nueces_csc,synth_cells,52268
nueces_csc,timed_endpoints,34626
nueces_csc,wire_length_um,3.71622e+06
nueces_csc_133,bench_bin_cycles,15
nueces_csc_133,cell_area_um2,1.0286e+06
nueces_csc_133,core_area_um2,3.18867e+06
nueces_csc_133,die_area_um2,3.34981e+06
nueces_csc_133,excepted_endpoints,1016
nueces_csc_133,exceptions,40
nueces_csc_133,hold_slack_ns,0.095956
nueces_csc_133,max_delays_ns,24.167
nueces_csc_133,multicycles,3
nueces_csc_133,period_ns,7.5
nueces_csc_133,power_mw,42.9654
nueces_csc_133,setup_slack_ns,0.321282
nueces_csc_133,synth_cells,52268
nueces_csc_133,timed_endpoints,34626
nueces_csc_133,wire_length_um,3.71622e+06
nueces_csc_long,bench_bin_cycles,15
nueces_csc_long,cell_area_um2,1.05528e+06
nueces_csc_long,core_area_um2,4.77363e+06
nueces_csc_long,die_area_um2,4.97692e+06
nueces_csc_long,excepted_endpoints,1018
nueces_csc_long,exceptions,40
nueces_csc_long,hold_slack_ns,0.088409
nueces_csc_long,max_delays_ns,25
nueces_csc_long,multicycles,3
nueces_csc_long,period_ns,8.333
nueces_csc_long,power_mw,40.3269
nueces_csc_long,setup_slack_ns,0.229843
nueces_csc_long,synth_cells,52646
nueces_csc_long,timed_endpoints,35654
nueces_csc_long,wire_length_um,4.26355e+06
