# Timing repair against the built trees

set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

# A clock with only a few registers can be left without a tree, its registers driven straight from a port,
# a clock mux or a clock gate. Such a net gets a root buffer. The clock gates themselves count as no registers,
# since both root gates hang on the mux output by design.
source $::env(FLOW_DIR)/util.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  if { [string match "*dbITerm*" $driver]
    && ![regexp {^sg13g2_(mux2|s?lgcp)_} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential]
      && ![string match "sg13g2_*lgcp*" [$master getName]] } {
      set name [$net getName]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name ${name}_root -net_name ${name}_tree
      utl::info FLW 925 "Clock net $name drove registers directly; a root buffer now drives them."
      break
    }
  }
}

# Slack before repair
estimate_parasitics -placement
report_tns
report_wns

# SRAM clock pins
# The tree builder leaves each SRAM clock pin about 0.25 ns ahead of its registers once routed. A pin that
# leads by more than its bound at some corner gets a buffer of its own, kept from the repairs that follow.
source $::env(FLOW_DIR)/sram_clocks.tcl
foreach entry [sram_clock_bounds] {
  lassign $entry pin lead bound
  if { $lead > $bound } {
    set name [regsub -all {[./]} [get_full_name $pin] _]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name ${name}_delay \
      -net_name ${name}_delayed]
    set_dont_touch $buffer
  }
}
estimate_parasitics -placement
report_sram_clocks

# Timing repair
repair_timing_helper
buffer_bare_inputs
detailed_placement
check_placement -verbose

# Slack after repair
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_sram_clocks
