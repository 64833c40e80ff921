# Hand-off views of the final layout, one mode at one corner in each session

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Parasitics of this corner, written by the views recipe before the sessions start
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(VIEW_SPEF)
read_spef $spef

# The port budgets follow the tree, and set_load is timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $spef
report_worst_slack -max
report_worst_slack -min

if { [info exists ::env(VIEW_LIB)] } {
  write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] \
    -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
}
if { [info exists ::env(VIEW_SDC_OUT)] } {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Netlist without fill
# The antenna diodes stay in, because the SPEF names their pins and a netlist without them loses those
# branches of the wire trees.
if { [info exists ::env(VIEW_NETLIST)] } {
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] eq "CORE_SPACER" } {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $::env(VIEW_NETLIST)
}
