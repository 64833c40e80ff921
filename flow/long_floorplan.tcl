# Outline of the long part from its synthesized area, its spare cells and its twelve macros at 56%

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }

  # The floorplan step gives every tied pin a tie cell of its own.
  if { [string match "sg13g2_tie*" [$master getName]] } {
    set loads 0
    foreach iterm [[[$inst findITerm [expr { [$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI" }]] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set area [expr { $area * max(1, $loads) }]
  }
  set cell_area [expr { $cell_area + $area }]
}

# Spare cells
# The clusters are laid after global placement, so their area is estimated here from the spare grid's density
# (SPARE_CLUSTERS_PER_MM2 over the core) and the core solved for it. The floorplan check measures the real one.
set cluster_area $::env(SPARE_CLUSTER_AREA_UM2)
set cluster_density $::env(SPARE_CLUSTERS_PER_MM2)
set utilization [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set spare_area 0.0
for { set pass 0 } { $pass < 20 } { incr pass } {
  set core_area [expr { ($cell_area + $spare_area + $macro_area) / $utilization }]
  set clusters [expr { int(ceil($cluster_density * $core_area / 1e6)) }]
  set next [expr { $clusters * $cluster_area }]
  if { $next == $spare_area } {
    break
  }
  set spare_area $next
}

# Width of the macro rows
# North from the west: two trace RAMs 10 um apart, the 90 um gap of the AHB pins, the two banks of u_state_lo
# 10 um apart. The south row mirrors it with u_state_hi. Every pin row then faces the central channel.
set trace_width [dbu_to_um [[[find_macro u_trace_0] getMaster] getWidth]]
set bank_width [dbu_to_um [[[lindex [find_macros u_state_lo] 0] getMaster] getWidth]]
set row_width [expr { 2 * $trace_width + 10.0 + 90.0 + 2 * $bank_width + 10.0 }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]

# The macro row sets the width unless the area asks for a squarer core than 1.5:1. A core longer than 2:1 gets
# the height of 2:1 and a lower utilization.
set core_width [expr { max($row_width, sqrt(1.5 * $core_area)) }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { max($core_area / $core_width, $core_width / 2.0) }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

set margin $::env(CORE_MARGIN_UM)
set margin_x [expr { ceil($margin / $site_width) * $site_width }]
set margin_y [expr { ceil($margin / $row_height) * $row_height }]
set core_x1 [expr { $margin_x + $core_width }]
set core_y1 [expr { $margin_y + $core_height }]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr { $core_x1 + $margin_x }] [expr { $core_y1 + $margin_y }]]

utl::info FLW 990 [format "Cells %.0f um2, spares %.0f um2 (%d clusters), macros %.0f um2, row %.2f um" \
  $cell_area $spare_area [expr { int($spare_area / $cluster_area) }] $macro_area $row_width]
utl::info FLW 991 [format "Core %.2f x %.2f um (%.2f:1) at %.1f%%, die %.2f x %.2f um" \
  $core_width $core_height [expr { $core_width / $core_height }] \
  [expr { 100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height) }] \
  [expr { $core_x1 + $margin_x }] [expr { $core_y1 + $margin_y }]]

# Revision ties, kept as in the 512-bin part
set revision_cells [find_unit_insts {u_ahb_regs.u_revision}]
if { [llength $revision_cells] != 16 } {
  utl::error FLW 906 "Expected 16 revision tie cells, found [llength $revision_cells]."
}
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
