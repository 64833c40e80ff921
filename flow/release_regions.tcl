# Regions released before repair
# The buffers that repair adds join no group, so fences would push them out of their units and legalization would move them far.

set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The read-data flops that the floorplan set at their pins are free again for legalization and repair.
# Nothing else is released, since the spare cells and the revision ties keep their places for good.
source $::env(FLOW_DIR)/util.tcl

foreach wrapper {u_state_lo u_state_hi} {
  foreach entry [dict values [read_data_flops $wrapper]] {
    set flop [lindex $entry 0]
    if { [$flop getPlacementStatus] eq "FIRM" } {
      $flop setPlacementStatus PLACED
    }
  }
}
