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

# With CLOCK_ROOT_AT = span the root stands at the centre of the registers' bounding box instead, and leaves a
# keep-out by the edge that gives the shortest way from the core_clk pin to the root and on to the farthest
# register. On a die much wider than the register centroid is central, the centroid left the core_clk trunk
# running west past the registers' centre and the tree builder moving the root gate back east.
set span [expr { [info exists ::env(CLOCK_ROOT_AT)] && $::env(CLOCK_ROOT_AT) eq "span" }]
if { $span } {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [clock_domain $inst] eq "u_core_clk_mux" } {
      lassign [$inst getLocation] x y
      set x0 [expr { min($x0, $x) }]
      set y0 [expr { min($y0, $y) }]
      set x1 [expr { max($x1, $x) }]
      set y1 [expr { max($y1, $y) }]
    }
  }
  set centre_x [expr { round(($x0 + $x1) / 2.0) }]
  set centre_y [expr { round(($y0 + $y1) / 2.0) }]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
}
proc root_cost { x y } {
  upvar x0 x0 y0 y0 x1 x1 y1 y1 pin_x pin_x pin_y pin_y
  return [expr { abs($pin_x - $x) + abs($pin_y - $y) + max($x - $x0, $x1 - $x) + max($y - $y0, $y1 - $y) }]
}

# A centroid inside a macro or its halo moves to the nearest edge of that keep-out. For the span the exits of every
# keep-out it lies in are weighed by the way from the pin, and only those that lie in no other keep-out count, since
# the halos of abutting macros overlap.
proc hard_boxes { } {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
proc inside_any { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}
set boxes [hard_boxes]
set margin [um 2]
if { $span } {
  set exits {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $centre_x <= $bx0 || $centre_x >= $bx1 || $centre_y <= $by0 || $centre_y >= $by1 } {
      continue
    }
    foreach { x y } [list [expr { $bx0 - $margin }] $centre_y [expr { $bx1 + $margin }] $centre_y \
      $centre_x [expr { $by0 - $margin }] $centre_x [expr { $by1 + $margin }]] {
      if { ![inside_any $x $y $boxes] } {
        lappend exits [list [root_cost $x $y] $x $y]
      }
    }
  }
  if { [llength $exits] } {
    lassign [lindex [lsort -integer -index 0 $exits] 0] cost centre_x centre_y
  }
}
set moved 1
set passes 0
while { $moved && [incr passes] <= 20 } {
  set moved 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] || $centre_x <= [$box xMin] || $centre_x >= [$box xMax]
      || $centre_y <= [$box yMin] || $centre_y >= [$box yMax] } {
      continue
    }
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

utl::info FLW 921 [format "Core clock root at (%.1f, %.1f) um, for the %s of %d registers." \
  [dbu_to_um $centre_x] [dbu_to_um $centre_y] [expr { $span ? "span" : "centroid" }] $count]
