# Port buffers, placed in the region of the unit that they serve
# The placer keeps cells of no group out of every fence, so buffers that the flow adds on its own land in the free
# column east of the replica block, up to 600 um from their pins, and each port net crosses that column twice.
# Each buffer here joins the group that holds most of the cells on its core side, if that group's region
# reaches to within 100 um of the pin. Scan buffers, whose flops lie far from the south gap, stay free.

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

buffer_ports

proc pin_distance { bterm region } {
  set pin [$bterm getBBox]
  set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set nearest ""
  foreach box [$region getBoundaries] {
    set dx [expr { max(0, max([$box xMin] - $px, $px - [$box xMax])) }]
    set dy [expr { max(0, max([$box yMin] - $py, $py - [$box yMax])) }]
    set distance [expr { hypot($dx, $dy) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}

set reach [um 100]
set joined 0
set left_free {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }

  # Votes of the core-side cells, by group
  set votes [dict create]
  set port NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      set port [lindex [$net getBTerms] 0]
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if { [$other getInst] ne $inst && $group ne "NULL" } {
        dict incr votes [$group getName]
      }
    }
  }

  set best ""
  set best_votes 0
  dict for { name count } $votes {
    if { $count > $best_votes } {
      set best $name
      set best_votes $count
    }
  }
  if { $best eq "" || $port eq "NULL" } {
    lappend left_free [$inst getName]
    continue
  }
  set group [$block findGroup $best]
  set distance [pin_distance $port [$group getRegion]]
  if { $distance eq "" || $distance > $reach } {
    lappend left_free [$inst getName]
    continue
  }
  $group addInst $inst
  incr joined
}

utl::info FLW 940 "Port buffers: $joined joined the region of their unit, [llength $left_free] stay free."
if { [llength $left_free] > 0 } {
  utl::info FLW 941 "Free port buffers: [lsort $left_free]"
}

# Fusion cells outside the state read regions get one site of padding on each side
# The trace words of the lower bands cross fusion's middle on their way to the u_state_lo read region, and
# global route left two gcell edges there one track over at 7.5 ns. The padding spreads fusion's own cells
# over its region, which stands at a third full.
set fuse_group [$block findGroup u_fuse_u_state_lo_u_state_hi]
if { $fuse_group eq "NULL" } {
  utl::error FLW 946 "No fusion region to pad."
}
set padded [lmap inst [$fuse_group getInsts] { $inst getName }]
set_placement_padding -instances $padded -left 1 -right 1
utl::info FLW 947 "Fusion cells padded: [llength $padded]"
