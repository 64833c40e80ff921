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
nueces_csc-eco,bench_bin_cycles,15
nueces_csc-eco,cell_area_um2,910330
nueces_csc-eco,core_area_um2,3.18867e+06
nueces_csc-eco,die_area_um2,3.34981e+06
nueces_csc-eco,excepted_endpoints,758
nueces_csc-eco,exceptions,38
nueces_csc-eco,hold_slack_ns,0.104832
nueces_csc-eco,max_delays_ns,25
nueces_csc-eco,period_ns,8.333
nueces_csc-eco,power_mw,59.2195
nueces_csc-eco,setup_slack_ns,0.191441
nueces_csc-eco,synth_cells,48487
nueces_csc-eco,timed_endpoints,30548
nueces_csc-eco,wire_length_um,3.31231e+06
