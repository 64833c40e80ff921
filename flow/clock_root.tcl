# Core clock mux, root gates and core reset synchronizer at the centroid of the core registers

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]

set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [clock_domain $inst] eq "u_core_clk_mux" } {
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 920 "No registers on the core clock."
}
set centre_x [expr { round($sum_x / $count) }]
set centre_y [expr { round($sum_y / $count) }]

# A centroid inside a macro or its halo moves to the nearest edge of that keep-out.
set moved 1
while { $moved } {
  set moved 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] || $centre_x <= [$box xMin] || $centre_x >= [$box xMax]
      || $centre_y <= [$box yMin] || $centre_y >= [$box yMax] } {
      continue
    }
    set margin [um 2]
    set exits [list \
      [list [expr { $centre_x - [$box xMin] }] [expr { [$box xMin] - $margin }] $centre_y] \
      [list [expr { [$box xMax] - $centre_x }] [expr { [$box xMax] + $margin }] $centre_y] \
      [list [expr { $centre_y - [$box yMin] }] $centre_x [expr { [$box yMin] - $margin }]] \
      [list [expr { [$box yMax] - $centre_y }] $centre_x [expr { [$box yMax] + $margin }]]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance centre_x centre_y
    set moved 1
  }
}

# The tie cells that feed a moved cell go with it.
proc move_with_ties { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" } {
      continue
    }
    set driver [net_driver $net]
    if { [string match "*dbITerm*" $driver] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]] } {
      [$driver getInst] setLocation $x [expr { $y + [um 3.78] }]
    }
  }
}

# Mux and gates side by side, the synchronizer flops one row below
# Detailed placement legalizes them in place.
set offset 0
foreach inst [find_unit_insts {u_core_clk_mux u_core_root_gate u_core_free_gate}] {
  move_with_ties $inst [expr { $centre_x + $offset }] $centre_y
  incr offset [um 6]
}
set offset 0
foreach inst [find_unit_insts {u_core_rst_sync}] {
  if { [[$inst getMaster] isSequential] } {
    move_with_ties $inst [expr { $centre_x + $offset }] [expr { $centre_y - [um 3.78] }]
    incr offset [um 12]
  }
}

utl::info FLW 921 [format "Core clock root at (%.1f, %.1f) um, for the centroid of %d registers." \
  [dbu_to_um $centre_x] [dbu_to_um $centre_y] $count]
