# Outline from the synthesized area at the target utilization

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }

  # The floorplan step gives every tied pin a tie cell of its own, over 5,000 for the flops without a reset.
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
set utilization [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

# Width of the north macro row
# The two trace RAMs stand 10 um apart, and the AHB pins need a 90 um gap before the state RAM.
set trace_width [dbu_to_um [[[find_macro u_trace_0] getMaster] getWidth]]
set state_width [dbu_to_um [[[find_macro u_state_lo] getMaster] getWidth]]
set row_width [expr { 2 * $trace_width + $state_width + 10.0 + 90.0 }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]

# The macro row sets the width unless the area asks for a squarer core than 1.5:1.
set core_width [expr { max($row_width, sqrt(1.5 * $core_area)) }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_area / $core_width / $row_height) * $row_height }]
utl::info FLW 903 [format "The netlist's area at %.0f%% asks for a core of %.2f x %.2f um." \
  $::env(CORE_TARGET_UTILIZATION) $core_width $core_height]

# Frozen outline
# The die was fixed at RTL freeze from the synthesized area at 56%. Later netlists, such as the clock gates of
# release 2.0, keep it, so the pins, the supply grid and the macro rows stay where the chip expects them.
set margin $::env(CORE_MARGIN_UM)
set margin_x [expr { ceil($margin / $site_width) * $site_width }]
set margin_y [expr { ceil($margin / $row_height) * $row_height }]
set die_width 2295.84
set die_height 1459.08
set core_width [expr { $die_width - 2 * $margin_x }]
set core_height [expr { $die_height - 2 * $margin_y }]
set aspect [expr { $core_width / $core_height }]
if { $core_width < $row_width } {
  utl::error FLW 902 [format "Core of %.0f um is narrower than the %.0f um that the macro rows need." \
    $core_width $row_width]
}
set core_x1 [expr { $margin_x + $core_width }]
set core_y1 [expr { $margin_y + $core_height }]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr { $core_x1 + $margin_x }] [expr { $core_y1 + $margin_y }]]

utl::info FLW 900 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.2f:1) at %.1f%%" \
  $cell_area $macro_area $core_width $core_height $aspect \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# Revision ties
# Each revision bit has a tie-high and a tie-low cell, of which one drives nothing. Dead-logic removal would
# take the idle one, and tie-fanout repair would replace the other by a copy beside its load, so both keep
# their cells and nets.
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
