# Near-critical paths of a stage database at one corner, as JSON for timing_classes.py
# One corner a session, as sign-off times them. Setup at the slow corner, hold at the fast one.

set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The trees are built, so the port budgets count from them.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Wires from the global routes where the database has them, else from placement
if { [catch { estimate_parasitics -global_routing } message] } {
  utl::error FLW 950 "No global routes to estimate the wires from: $message"
}

set margin $::env(TIMING_MARGIN)
if { $corner eq "fast" } {
  set delay min
} else {
  set delay max
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin \
  -format json > $::env(TIMING_JSON)
