# Spare cell clusters and revision ties, placed after global placement and locked for good

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster contents: kind, master, count
set ::spare_kinds {
  flop  sg13g2_sdfrbpq_1 4
  nand2 sg13g2_nand2_1   4
  nor2  sg13g2_nor2_1    4
  inv   sg13g2_inv_1     4
  aoi21 sg13g2_a21oi_1   2
  oai21 sg13g2_o21ai_1   2
  mux2  sg13g2_mux2_1    2
  xor2  sg13g2_xor2_1    2
  xnor2 sg13g2_xnor2_1   2
  buf   sg13g2_buf_4     2
  diode sg13g2_antennanp 2
  tielo sg13g2_tielo     8
}
set cluster_width 48.0
set cluster_rows 4
set tie_loads 8

# Geometry for the grid
proc box_list { box } {
  return [format "\[%.3f, %.3f, %.3f, %.3f\]" [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] \
    [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

set rows [lmap row [$block getRows] { box_list [$row getBBox] }]
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend blockages [box_list [$blockage getBBox]]
  }
}
set regions {}
set keepouts $blockages
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] { box_list $box }]
  lappend regions "\"[$region getName]\": \[[join $boxes ,]\]"
  if { [regexp {^u_state_(lo|hi)_(read|flops)$} [$region getName]] } {
    lappend keepouts {*}$boxes
  }
}
foreach name {u_adc_capture_u_adc_fifo u_ahb_regs u_out_stream u_state_lo_read u_state_hi_read} {
  if { [$block findRegion $name] eq "NULL" } {
    utl::error FLW 970 "No region $name for the spare grid."
  }
}
set row_height [dbu_to_um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Flops of adc_clk and hclk, whose areas reach beyond their regions, and the ungated core_clk sinks
set domain_names {u_core_clk_mux core u_adc_clk_mux adc u_hclk_mux hclk}
set flop_places [dict create core {} adc {} hclk {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" } {
    set root [clock_domain $inst]
    if { [dict exists $domain_names $root] } {
      # Centres, as the floorplan check measures the reach from them
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      dict lappend flop_places [dict get $domain_names $root] [format "\[%.1f, %.1f\]" [dbu_to_um $x] [dbu_to_um $y]]
    }
  }
}

set results $::env(RESULTS_DIR)
set channel [open $results/spare_geometry.json w]
puts $channel "{"
puts $channel "\"core\": [box_list [$block getCoreArea]],"
puts $channel "\"rows\": \[[join $rows ,]\],"
puts $channel "\"blockages\": \[[join $blockages ,]\],"
puts $channel "\"keepouts\": \[[join $keepouts ,]\],"
# Clusters stand 20 um clear of the keep-outs: at 5 um, two clusters at the south edge of the u_state_lo read
# region left global route three gcell edges over capacity where fusion's wires enter the region.
puts $channel "\"keepout_margin\": 20.0,"
puts $channel "\"regions\": {[join $regions ,]},"
puts $channel "\"adc_region\": \"u_adc_capture_u_adc_fifo\", \"hclk_region\": \"u_ahb_regs\", \"near_region\": \"u_out_stream\","
puts $channel "\"reach\": $::env(SPARE_REACH_UM), \"near_reach\": $::env(SPARE_NEAR_REACH_UM),"
lassign [[lindex [find_unit_insts u_core_free_gate] 0] getLocation] free_x free_y
puts $channel [format "\"seeds\": {\"core\": \[\[%.1f, %.1f\]\]}," [dbu_to_um $free_x] [dbu_to_um $free_y]]
puts $channel "\"flop_margin\": 20.0, \"flops\": {\"adc\": \[[join [dict get $flop_places adc] ,]\], \"hclk\": \[[join [dict get $flop_places hclk] ,]\]},"
puts $channel "\"cluster\": \[[expr { $cluster_width + 2.0 }], [expr { $cluster_rows * $row_height + 2.0 }]\]"
puts $channel "}"
close $channel

set grid_script [file join [file dirname $::env(FLOW_DIR)] scripts spare_grid.py]
if { [catch { exec python3 $grid_script $results/spare_geometry.json $results/spare_grid.txt } message] } {
  utl::error FLW 971 "Spare grid failed: $message"
}
puts $message

set clusters {}
set channel [open $results/spare_grid.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line domain index centre_x centre_y
  lappend clusters [dict create domain $domain index $index x $centre_x y $centre_y]
}
close $channel

# Clock branches and resets for the taps
# A spare flop is a sink of its branch while the tree is built, so that each cluster gets a leaf beside it. The
# tree hook then ties its clock low, which leaves that leaf a free load for an ECO. Its reset stays on the
# nearest net of its domain's reset for good: with the clock and D low it only clears a flop that is clear.
# With SPARE_FLOP_SINKS = 0 the clock is tied low here, the trees are built without the spare flops, and the
# tree hook gives each cluster its taps afterwards (spare_taps.tcl).
set ::spare_flop_sinks [expr { [info exists ::env(SPARE_FLOP_SINKS)] ? $::env(SPARE_FLOP_SINKS) : 1 }]
proc unit_output_net { unit pin } {
  foreach inst [find_unit_insts [list $unit]] {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 972 "No $pin net in $unit."
}

set gated_net [unit_output_net u_core_root_gate GCLK]
set free_net [unit_output_net u_core_free_gate GCLK]
set branches [dict create adc [unit_output_net u_adc_clk_mux X] hclk [unit_output_net u_hclk_mux X]]

# The ungated branch clocks clkctl, clk_monitor, the reset synchronizers and the valid mask near the clock root.
# Only clusters within a tap's distance of one of those sinks get a tap on it, the first cluster of the grid
# stands at the root for that, and the others put all four flops on the gated tree.
set free_sinks {}
foreach iterm [$free_net getITerms] {
  if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
    lappend free_sinks [[$iterm getInst] getLocation]
  }
}
proc reaches_free_sink { x y } {
  upvar free_sinks free_sinks
  foreach place $free_sinks {
    lassign $place sink_x sink_y
    if { abs($sink_x - $x) + abs($sink_y - $y) <= [um $::env(SPARE_TAP_UM)] } {
      return 1
    }
  }
  return 0
}

set domain_roots {core u_core_clk_mux adc u_adc_clk_mux hclk u_hclk_mux}

# Reset nets of each domain: the leaf nets of the reset that clears most of its flops
proc reset_root { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { ![string match "*dbITerm*" $driver] || ![is_repeater [$driver getInst]] } {
      return [$net getName]
    }
    set net [[repeater_input [$driver getInst]] getNet]
  }
}

set reset_leaves [dict create]
set root_counts [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" || [$reset getNet] eq "NULL" } {
    continue
  }
  set driver [net_driver [$reset getNet]]
  if { [string match "*dbITerm*" $driver] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set domain [clock_domain $inst]
  set root [reset_root [$reset getNet]]
  dict incr root_counts "$domain $root"
  dict lappend reset_leaves "$domain $root" [list $inst [$reset getNet]]
}
set main_reset [dict create]
dict for { key count } $root_counts {
  lassign $key domain root
  if { ![dict exists $main_reset $domain] || $count > [lindex [dict get $main_reset $domain] 1] } {
    dict set main_reset $domain [list $root $count]
  }
}

proc nearest_reset_net { domain_root x y } {
  upvar main_reset main_reset reset_leaves reset_leaves
  set root [lindex [dict get $main_reset $domain_root] 0]
  set best ""
  set best_distance 1e18
  foreach entry [dict get $reset_leaves "$domain_root $root"] {
    lassign $entry flop net
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Rows by height, for the cluster's site search
set row_levels [dict create]
foreach row [$block getRows] {
  dict lappend row_levels [lindex [$row getOrigin] 1] $row
}
set levels [lsort -integer [dict keys $row_levels]]

proc row_at { level x0 x1 } {
  upvar row_levels row_levels
  foreach row [dict get $row_levels $level] {
    set box [$row getBBox]
    if { [$box xMin] <= $x0 && [$box xMax] >= $x1 } {
      return $row
    }
  }
  return NULL
}

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 973 "No master $name."
  }
  return $master
}

# Clusters
proc overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 1
    }
  }
  return 0
}

set placed_boxes {}
set counts [dict create]
foreach cluster $clusters {
  set domain [dict get $cluster domain]
  set prefix [format "spare_%s_%02d" $domain [dict get $cluster index]]
  set centre_x [um [dict get $cluster x]]
  set centre_y [um [dict get $cluster y]]

  # Four rows around the centre, each with room for the cluster's width
  set x0 [expr { $centre_x - [um [expr { $cluster_width / 2 }]] }]
  set x1 [expr { $x0 + [um $cluster_width] }]
  set first [lsearch -integer -sorted -bisect $levels \
    [expr { $centre_y - [um [expr { ($cluster_rows - 1) * $row_height / 2 }]] }]]
  set first [expr { max(0, $first) }]
  set cluster_row_list {}
  foreach level [lrange $levels $first [expr { $first + $cluster_rows - 1 }]] {
    set row [row_at $level $x0 $x1]
    if { $row eq "NULL" } {
      utl::error FLW 974 "$prefix has no row at [dbu_to_um $level] um from [dbu_to_um $x0] to [dbu_to_um $x1] um."
    }
    lappend cluster_row_list $row
  }
  if { [llength $cluster_row_list] != $cluster_rows } {
    utl::error FLW 983 "$prefix found [llength $cluster_row_list] rows."
  }
  set site_width [[[lindex $cluster_row_list 0] getSite] getWidth]
  set row_origin [lindex [[lindex $cluster_row_list 0] getOrigin] 0]
  set x0 [expr { $row_origin + (($x0 - $row_origin) / $site_width) * $site_width }]

  set top [expr { [lindex [[lindex $cluster_row_list end] getOrigin] 1] + [um $row_height] }]
  set box [list $x0 [lindex [[lindex $cluster_row_list 0] getOrigin] 1] [expr { $x0 + [um $cluster_width] }] $top]
  if { [overlaps $box $placed_boxes] } {
    utl::error FLW 984 "$prefix overlaps another cluster."
  }
  lappend placed_boxes $box

  # Cells row by row, one site apart
  set tie_nets {}
  set gates {}
  set row_index 0
  set cursor $x0
  set flops {}
  set inputs {}
  foreach { kind master_name count } $::spare_kinds {
    set master [master_of $master_name]
    for { set index 0 } { $index < $count } { incr index } {
      set width [$master getWidth]
      if { $cursor + $width > $x0 + [um $cluster_width] } {
        incr row_index
        set cursor $x0
        if { $row_index >= $cluster_rows } {
          utl::error FLW 975 "$prefix does not fit in $cluster_rows rows of $cluster_width um."
        }
      }
      set row [lindex $cluster_row_list $row_index]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [lindex [$row getOrigin] 1]
      $inst setPlacementStatus LOCKED
      set cursor [expr { $cursor + $width + $site_width }]
      dict incr counts $kind
      if { $kind eq "tielo" } {
        set tie_net [odb::dbNet_create $block ${prefix}_tie_$index]
        [$inst findITerm L_LO] connect $tie_net
        $tie_net setDoNotTouch 1
        lappend tie_nets $tie_net
        $inst setDoNotTouch 1
        continue
      }
      if { $kind eq "diode" } {
        $inst setDoNotTouch 1
        continue
      }
      if { $kind eq "flop" } {
        lappend flops $inst
        foreach pin {D SCD SCE} {
          lappend inputs [$inst findITerm $pin]
        }
        continue
      }
      lappend gates $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
    }
  }
  # Ties: every input low, eight loads a tie cell, with room left for the flops' clock and reset pins
  set index 0
  foreach iterm $inputs {
    [lindex $tie_nets [expr { $index / $tie_loads }]] setDoNotTouch 0
    $iterm connect [lindex $tie_nets [expr { $index / $tie_loads }]]
    [lindex $tie_nets [expr { $index / $tie_loads }]] setDoNotTouch 1
    incr index
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  if { $index + [llength $flops] > $tie_loads * [llength $tie_nets] } {
    utl::error FLW 976 "$prefix needs more tie cells for $index inputs and [llength $flops] flops."
  }

  # Taps
  if { $domain ne "core" } {
    set nets [lrepeat 4 [dict get $branches $domain]]
  } elseif { [reaches_free_sink $centre_x $centre_y] } {
    set nets [list $gated_net $gated_net $gated_net $free_net]
  } else {
    set nets [lrepeat 4 $gated_net]
  }
  foreach flop $flops net $nets {
    if { $::spare_flop_sinks } {
      [$flop findITerm CLK] connect $net
    } else {
      set tie [lindex $tie_nets [expr { [llength $tie_nets] - 1 }]]
      $tie setDoNotTouch 0
      [$flop findITerm CLK] connect $tie
      $tie setDoNotTouch 1
    }
    [$flop findITerm RESET_B] connect [nearest_reset_net [dict get $domain_roots $domain] $centre_x $centre_y]
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
utl::info FLW 977 "Placed [llength $clusters] spare clusters of $total cells: $counts."

# Revision ties
# Each bit's pair stands side by side where global placement put the tie that drives the bit, so that a metal
# change reaches the other level within a few microns.
for { set bit 0 } { $bit < 8 } { incr bit } {
  set high [$block findInst "u_ahb_regs.u_revision.g_bit\[$bit\].u_high"]
  set low [$block findInst "u_ahb_regs.u_revision.g_bit\[$bit\].u_low"]
  if { $high eq "NULL" || $low eq "NULL" } {
    utl::error FLW 978 "Revision bit $bit lacks a tie cell."
  }
  set used [expr { [[$high findITerm L_HI] getNet] ne "NULL" && [llength [[[$high findITerm L_HI] getNet] getITerms]] > 1 ? $high : $low }]
  lassign [$used getLocation] x y
  set index [expr { max(0, [lsearch -integer -sorted -bisect $levels $y]) }]
  set level [lindex $levels $index]
  set pair_width [expr { [[$high getMaster] getWidth] + [[$low getMaster] getWidth] }]
  while { 1 } {
    set row [row_at $level $x [expr { $x + $pair_width }]]
    if { $row ne "NULL" } {
      set site_width [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set x [expr { $origin + (($x - $origin) / $site_width) * $site_width }]
      set box [list $x $level [expr { $x + $pair_width }] [expr { $level + [um $row_height] }]]
      if { ![overlaps $box $placed_boxes] } {
        break
      }
    }
    set x [expr { $x + [um 5] }]
  }
  set cursor $x
  foreach inst [list $high $low] {
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $level
    $inst setPlacementStatus LOCKED
    set cursor [expr { $cursor + [[$inst getMaster] getWidth] }]
  }
  lappend placed_boxes $box
}
utl::info FLW 979 "Revision ties placed in pairs beside their bits."
