# Nueces-CSC constraints for synthesis, placement, clock tree and routing

# The flow repairs setup and hold in one session with one SDC, so both sign-off modes are laid over each
# other here. test_mode and scan_en are left free: every clock mux and reset bypass then passes both legs,
# and every scan flop is timed on its functional and its scan input, so shift paths get hold repair too.
set here [file dirname [info script]]
source [file join $here func.sdc]
source [file join $here shift.sdc]

# Test inputs
# The case analysis of both modes is lifted, so that every clock mux, reset bypass and scan flop is timed
# on both legs. test_mode is static through a test and needs no delay.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$tester -max 10.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]

# Clock muxes
# scan_clk is logically exclusive with the functional clocks, because they meet only behind the clock
# muxes, which pass one of them at a time.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group $functional_clocks

# Tester ports
# The functional mode's asynchronous bounds are taken off the reset and scan pins, because here the pins
# carry scan_clk and the bounds would count the tester's delay against a core period. The clock groups cut
# the functional captures.
unset_path_exceptions -from [get_ports {core_rst_n adc_rst_n}] -to $reset_sync_pins
unset_path_exceptions -from [get_ports scan_in*] -to $functional_clocks
unset_path_exceptions -from $functional_clocks -to [get_ports scan_out*]

# Root gates
# The test enable of the two root gates is held low, because test_mode changes only between tests. That
# removes a gating check that no mode has and leaves their clock path as it is.
set_case_analysis 0 [get_pins {u_core_root_gate.u_cell/SCE u_core_free_gate.u_cell/SCE}]
