name,figure,value
nueces_csc,bench_bin_cycles,15
nueces_csc,cell_area_um2,900086
nueces_csc,core_area_um2,3.18867e+06
nueces_csc,die_area_um2,3.34981e+06
nueces_csc,excepted_endpoints,750
nueces_csc,exceptions,38
nueces_csc,hold_slack_ns,0.053287
nueces_csc,max_delays_ns,25
nueces_csc,period_ns,8.333
nueces_csc,power_mw,58.7711
nueces_csc,setup_slack_ns,0.378134
nueces_csc,synth_cells,48320
nueces_csc,timed_endpoints,30390
nueces_csc,wire_length_um,3.12478e+06
