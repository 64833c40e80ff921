name,figure,value
nueces_csc,bench_bin_cycles,15
nueces_csc,cell_area_um2,922365
nueces_csc,core_area_um2,3.18867e+06
nueces_csc,die_area_um2,3.34981e+06
nueces_csc,excepted_endpoints,758
nueces_csc,exceptions,38
nueces_csc,hold_slack_ns,0.047066
nueces_csc,max_delays_ns,25
nueces_csc,period_ns,8.333
nueces_csc,power_mw,38.5455
nueces_csc,setup_slack_ns,0.377932
nueces_csc,synth_cells,48405
nueces_csc,timed_endpoints,31452
nueces_csc,wire_length_um,3.29309e+06
