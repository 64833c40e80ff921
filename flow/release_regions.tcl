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
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
