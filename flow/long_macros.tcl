# SRAM placement of the long part: trace RAMs and state banks along the north and south edges, replica RAMs
# east of the trace columns

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# Lower-left corner snapped down onto the site and row grid of the core
proc place_on_grid { inst x y orientation } {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [dbu_to_um [$site getWidth]]
  set row_height [dbu_to_um [$site getHeight]]
  set core_x0 [dbu_to_um [[$block getCoreArea] xMin]]
  set core_y0 [dbu_to_um [[$block getCoreArea] yMin]]
  set x [expr { $core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width }]
  set y [expr { $core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Bank 0 (u_macro) stands west of the second bank.
proc bank_order { a b } {
  set a_first [string match "*.u_macro" [$a getName]]
  set b_first [string match "*.u_macro" [$b getName]]
  if { $a_first != $b_first } {
    return [expr { $a_first ? -1 : 1 }]
  }
  return [string compare [$a getName] [$b getName]]
}

lassign [master_size [find_macro u_trace_0]] trace_width trace_height
set north_banks [find_macros u_state_lo]
set south_banks [find_macros u_state_hi]
if { [llength $north_banks] != 2 || [llength $south_banks] != 2 } {
  utl::error FLW 992 "Expected two banks in each state wrapper, found [llength $north_banks] and [llength $south_banks]."
}
lassign [master_size [lindex $north_banks 0]] bank_width bank_height
lassign [master_size [find_macro u_replica_0]] replica_width replica_height
set row_gap 10.0

# North row, pins facing down into the channel
# The banks keep their instance order from the west: u_macro, then the second bank.
set north_trace_y [expr { $core_y1 - $trace_height }]
place_on_grid [find_macro u_trace_0] $core_x0 $north_trace_y R0
place_on_grid [find_macro u_trace_1] [expr { $core_x0 + $trace_width + $row_gap }] $north_trace_y R0
set bank_x [list [expr { $core_x1 - 2 * $bank_width - $row_gap }] [expr { $core_x1 - $bank_width }]]
foreach bank [lsort -command bank_order $north_banks] x $bank_x {
  place_on_grid $bank $x [expr { $core_y1 - $bank_height }] R0
}

# South row, mirrored so that the pins face up
place_on_grid [find_macro u_trace_2] $core_x0 $core_y0 MX
place_on_grid [find_macro u_trace_3] [expr { $core_x0 + $trace_width + $row_gap }] $core_y0 MX
foreach bank [lsort -command bank_order $south_banks] x $bank_x {
  place_on_grid $bank $x $core_y0 MX
}

# Replica block east of u_trace_1, at the middle of the channel
# The trace RAMs here are 385 um high, so the channel between the trace rows is about 190 um lower than in the
# 512-bin part and holds the ADC column, the channelizer and the four bands only as full columns. The block
# stands where the channel opens between the state rows, with its west halo on the east edge of u_trace_1.
# Each pair keeps its orientation: the upper pair MX for bands 0 and 1, the lower pair R0 for bands 2 and 3.
set trace1_x1 [dbu_to_um [[[find_macro u_trace_1] getBBox] xMax]]
set row_height [dbu_to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set middle_y [expr { $core_y0 + round(($core_y1 - $core_y0) / 2.0 / $row_height) * $row_height }]
set replica_gap 20.0
set west_x [expr { $trace1_x1 + $halo_x }]
set east_x [expr { $west_x + $replica_width + $replica_gap }]
place_on_grid [find_macro u_replica_0] $west_x $middle_y MX
place_on_grid [find_macro u_replica_1] $east_x $middle_y MX
# The lower pair stands one row further down, 5.96 um from the upper pair, which keeps sign-off's black-box
# cut of the facing well columns clean (NW.b1).
set lower_y [expr { $middle_y - $replica_height - $row_height }]
place_on_grid [find_macro u_replica_2] $west_x $lower_y R0
place_on_grid [find_macro u_replica_3] $east_x $lower_y R0

# Halos as hard placement blockages, clipped to the core
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr { max($core_x0, [dbu_to_um [$box xMin]] - $halo_x) }]
  set y0 [expr { max($core_y0, [dbu_to_um [$box yMin]] - $halo_y) }]
  set x1 [expr { min($core_x1, [dbu_to_um [$box xMax]] + $halo_x) }]
  set y1 [expr { min($core_y1, [dbu_to_um [$box yMax]] + $halo_y) }]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# Pin gaps
# Between the halos of u_trace_1 and u_state_lo, and of u_trace_3 and u_state_hi, 10 um of rows are left down to
# the end of the trace RAM's halo, too narrow for a spare cluster and too far from any other room for one. They
# are blocked, so the port buffers of the AHB and scan pins stand where the gap opens.
set gap_x0 [expr { [dbu_to_um [[[find_macro u_trace_1] getBBox] xMax]] + $halo_x }]
set west_bank [lindex [lsort -command bank_order $north_banks] 0]
set gap_x1 [expr { [dbu_to_um [[$west_bank getBBox] xMin]] - $halo_x }]
if { $gap_x1 > $gap_x0 } {
  create_blockage -region [list $gap_x0 [expr { $core_y1 - $trace_height - $halo_y }] $gap_x1 $core_y1]
  create_blockage -region [list $gap_x0 $core_y0 $gap_x1 [expr { $core_y0 + $trace_height + $halo_y }]]
}
