# Clock taps for spare clusters, after a tree built without the spare flops as sinks or once they have left it
# A tap is a net of a clock branch, ahead of every leaf clock gate, with fewer than eight loads, that drives no
# tree buffer and has a pin within SPARE_TAP_UM of the cluster's centre. A cluster that has none on a branch of
# its domain gets a leaf of its own: a copy of the nearest leaf buffer whose parent net has a free load, placed
# at the cluster and driving nothing. An ECO hangs its spare flop there as on any other leaf.

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set tap_fanout 8
set tap_reach [um $::env(SPARE_TAP_UM)]

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc drives_repeater { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_repeater [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc nearest_pin { net x y } {
  set nearest 1e18
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] px py
    set nearest [expr { min($nearest, abs($px - $x) + abs($py - $y)) }]
  }
  return $nearest
}

# Nets of each branch ahead of the leaf clock gates, from its root cell through the tree's repeaters
set branches {
  core_gated u_core_root_gate.u_cell
  core_free u_core_free_gate.u_cell
  adc u_adc_clk_mux.u_cell
  hclk u_hclk_mux.u_cell
}
set branch_nets [dict create]
set branch_sinks [dict create]
foreach { branch root } $branches {
  set root_inst [$block findInst $root]
  if { $root_inst eq "NULL" } {
    utl::error FLW 995 "No root cell $root for the $branch branch."
  }
  set front {}
  foreach iterm [$root_inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend front [$iterm getNet]
    }
  }
  dict set branch_nets $branch {}
  dict set branch_sinks $branch {}
  while { [llength $front] } {
    set front [lassign $front net]
    dict lappend branch_nets $branch $net
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend front [$output getNet]
          }
        }
      } elseif { [[$inst getMaster] isSequential] } {
        dict lappend branch_sinks $branch [inst_centre $inst]
      }
    }
  }
}

# Clusters and the branches that each needs
set cluster_cells [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_(core|adc|hclk)_[0-9][0-9])_} [$inst getName] -> cluster domain] } {
    dict lappend cluster_cells $cluster $inst
  }
}

proc reaches_sink { sinks reach x y } {
  foreach sink $sinks {
    lassign $sink sink_x sink_y
    if { abs($sink_x - $x) + abs($sink_y - $y) <= $reach } {
      return 1
    }
  }
  return 0
}

set taps [open $::env(RESULTS_DIR)/spare_taps.txt w]
puts $taps "# spare flop, clock tap net, reset net (written by the clock tree hook)"
set added 0
dict for { cluster cells } $cluster_cells {
  regexp {^spare_([a-z]+)_} $cluster -> domain
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  switch $domain {
    core {
      set needed core_gated
      if { [reaches_sink [dict get $branch_sinks core_free] $tap_reach $x $y] } {
        lappend needed core_free
      }
    }
    adc { set needed adc }
    hclk { set needed hclk }
  }

  set cluster_taps {}
  foreach branch $needed {
    set best NULL
    set best_distance 1e18
    foreach net [dict get $branch_nets $branch] {
      if { [load_count $net] >= $tap_fanout || [drives_repeater $net] } {
        continue
      }
      set distance [nearest_pin $net $x $y]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best ne "NULL" && $best_distance <= $tap_reach } {
      lappend cluster_taps [$best getName]
      continue
    }

    # A leaf of its own beside the cluster
    set parent NULL
    set leaf_master ""
    set parent_distance 1e18
    foreach net [dict get $branch_nets $branch] {
      if { [load_count $net] >= $tap_fanout } {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { ![$load isInputSignal] || ![is_repeater $inst] } {
          continue
        }
        set output_net NULL
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            set output_net [$output getNet]
          }
        }
        if { $output_net eq "NULL" || [drives_repeater $output_net] } {
          continue
        }
        lassign [inst_centre $inst] px py
        set distance [expr { abs($px - $x) + abs($py - $y) }]
        if { $distance < $parent_distance } {
          set parent $net
          set leaf_master [$inst getMaster]
          set parent_distance $distance
        }
      }
    }
    if { $parent eq "NULL" } {
      utl::error FLW 996 "No leaf parent of the $branch branch with a free load for $cluster."
    }
    # The net takes another name than its buffer: a netlist reader refuses a cell named like a wire.
    set name tap_${cluster}_$branch
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buf]
    set tap_net [odb::dbNet_create $block $name]
    $tap_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $parent
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $tap_net
      }
    }
    $buffer setLocation $x [expr { $y1 + [um 2] }]
    $buffer setPlacementStatus PLACED
    # Repair would take a buffer that drives nothing.
    $buffer setDoNotTouch 1
    $tap_net setDoNotTouch 1
    lappend cluster_taps $name
    incr added
    utl::info FLW 997 [format "%s: new %s leaf %s on %s, %.0f um from the nearest %s leaf with room" \
      $cluster [$leaf_master getName] $name [$parent getName] [dbu_to_um $parent_distance] $branch]
  }

  # The spare flops name the first tap of their cluster's main branch.
  foreach inst $cells {
    if { [string match "*_flop_*" [$inst getName]] } {
      set reset [[$inst findITerm RESET_B] getNet]
      puts $taps "[$inst getName] [lindex $cluster_taps 0] [expr { $reset eq "NULL" ? "none" : [$reset getName] }]"
    }
  }
}
close $taps
utl::info FLW 998 "Spare taps: $added new leaves for [dict size $cluster_cells] clusters."
