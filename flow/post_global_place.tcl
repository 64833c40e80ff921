# After global placement: the clock root, then the spare clusters and revision ties

source $::env(FLOW_DIR)/clock_root.tcl
source $::env(FLOW_DIR)/spares.tcl
