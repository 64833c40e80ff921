name,figure,value
nueces_csc,bench_bin_cycles,15
nueces_csc,cell_area_um2,1.01983e+06
nueces_csc,core_area_um2,3.18867e+06
nueces_csc,die_area_um2,3.34981e+06
nueces_csc,excepted_endpoints,1014
nueces_csc,exceptions,40
nueces_csc,hold_slack_ns,0.101748
nueces_csc,max_delays_ns,25
nueces_csc,multicycles,3
nueces_csc,period_ns,8.333
nueces_csc,power_mw,39.2241
nueces_csc,setup_slack_ns,0.968766
nueces_csc,synth_cells,51736
nueces_csc,timed_endpoints,34974
nueces_csc,wire_length_um,3.61587e+06
nueces_csc_133,bench_bin_cycles,15
nueces_csc_133,cell_area_um2,1.01983e+06
nueces_csc_133,core_area_um2,3.18867e+06
nueces_csc_133,die_area_um2,3.34981e+06
nueces_csc_133,excepted_endpoints,1014
nueces_csc_133,exceptions,40
nueces_csc_133,hold_slack_ns,0.101748
nueces_csc_133,max_delays_ns,24.167
nueces_csc_133,multicycles,3
nueces_csc_133,period_ns,7.5
nueces_csc_133,power_mw,43.2789
nueces_csc_133,setup_slack_ns,0.160756
nueces_csc_133,synth_cells,51736
nueces_csc_133,timed_endpoints,34974
nueces_csc_133,wire_length_um,3.61587e+06
nueces_csc-eco,bench_bin_cycles,15
nueces_csc-eco,cell_area_um2,1.01983e+06
nueces_csc-eco,core_area_um2,3.18867e+06
nueces_csc-eco,die_area_um2,3.34981e+06
nueces_csc-eco,excepted_endpoints,1014
nueces_csc-eco,exceptions,40
nueces_csc-eco,hold_slack_ns,0.101748
nueces_csc-eco,max_delays_ns,25
nueces_csc-eco,multicycles,3
nueces_csc-eco,period_ns,8.333
nueces_csc-eco,power_mw,39.233
nueces_csc-eco,setup_slack_ns,0.968766
nueces_csc-eco,synth_cells,51644
nueces_csc-eco,timed_endpoints,34982
nueces_csc-eco,wire_length_um,3.61859e+06
nueces_csc_133-eco,bench_bin_cycles,15
nueces_csc_133-eco,cell_area_um2,1.01983e+06
nueces_csc_133-eco,core_area_um2,3.18867e+06
nueces_csc_133-eco,die_area_um2,3.34981e+06
nueces_csc_133-eco,excepted_endpoints,1014
nueces_csc_133-eco,exceptions,40
nueces_csc_133-eco,hold_slack_ns,0.101748
nueces_csc_133-eco,max_delays_ns,24.167
nueces_csc_133-eco,multicycles,3
nueces_csc_133-eco,period_ns,7.5
nueces_csc_133-eco,power_mw,43.2878
nueces_csc_133-eco,setup_slack_ns,0.160756
nueces_csc_133-eco,synth_cells,51644
nueces_csc_133-eco,timed_endpoints,34982
nueces_csc_133-eco,wire_length_um,3.61859e+06
