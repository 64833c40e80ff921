# After the repairs of global route: spare resets, with their changed nets routed again

global_route -start_incremental
source $::env(FLOW_DIR)/spare_resets.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare_resets.rpt
