# Spare flop resets on leaves of their domain's reset
# Repair can hang a cluster's reset pins on a buffer of their own whose branch reaches logic but no flop of the
# domain, and the clock tree report then counts them as off the reset. After each repair that can do that, every
# spare flop whose reset the report would not count moves to the nearest leaf of its domain's main reset that has
# a free load and gains no slew, capacitance or fanout violation from it. A buffer or inverter left driving nothing
# goes.

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set reset_fanout_limit 8
set reset_domain_roots {core u_core_clk_mux adc u_adc_clk_mux hclk u_hclk_mux}

proc input_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc is_reset_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Domains that a reset net clears below it, as the clock tree report finds them: a flop's domain for each
# functional reset pin, through buffers, and "other" for any other load
proc reset_domains { net } {
  set name [$net getName]
  if { [dict exists $::spare_reset_summary $name] } {
    return [dict get $::spare_reset_summary $name]
  }
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if { ![$load isInputSignal] || [is_spare $inst] } {
      continue
    }
    if { [is_reset_buffer $inst] } {
      set output [buffer_output $inst]
      if { $output ne "NULL" } {
        lappend found {*}[reset_domains $output]
      }
    } elseif { [[$load getMTerm] getName] eq "RESET_B" && [dict exists $::spare_reset_flop_domain [$inst getName]] } {
      lappend found [dict get $::spare_reset_flop_domain [$inst getName]]
    } else {
      lappend found other
    }
  }
  if { [llength [$net getBTerms]] } {
    lappend found other
  }
  dict set ::spare_reset_summary $name [lsort -unique $found]
  return [dict get $::spare_reset_summary $name]
}

proc electrical_violations { } {
  estimate_parasitics -placement
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count] }]
}

# Functional flops: their clock domain, their reset leaf and the top of its tree
# The report's trees climb buffers only. The main reset of a domain, which clears most of its flops, is found
# through inverters too.
set ::spare_reset_flop_domain [dict create]
set ::spare_reset_summary [dict create]
set tree_tops [dict create]
set leaf_nets [dict create]
set root_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [is_spare $inst] } {
    continue
  }
  set domain [clock_domain $inst]
  dict set ::spare_reset_flop_domain [$inst getName] $domain
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" || [$reset getNet] eq "NULL" } {
    continue
  }
  set leaf [$reset getNet]
  set driver [net_driver $leaf]
  if { [string match "*dbITerm*" $driver] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]] } {
    continue
  }

  set top $leaf
  while { [string match "*dbITerm*" [set driver [net_driver $top]]] && [is_reset_buffer [$driver getInst]]
    && [repeater_input [$driver getInst]] ne "NULL" } {
    set top [[repeater_input [$driver getInst]] getNet]
  }
  dict set tree_tops [$top getName] $top

  set top $leaf
  while { [string match "*dbITerm*" [set driver [net_driver $top]]] && [is_repeater [$driver getInst]]
    && [repeater_input [$driver getInst]] ne "NULL" } {
    set top [[repeater_input [$driver getInst]] getNet]
  }
  set key [list $domain [$top getName]]
  dict incr root_flops $key
  dict set leaf_nets $key [$leaf getName] $leaf
}
foreach top [dict values $tree_tops] {
  reset_domains $top
}

set main_leaves [dict create]
set main_count [dict create]
dict for { key count } $root_flops {
  lassign $key domain top
  if { ![dict exists $main_count $domain] || $count > [dict get $main_count $domain] } {
    dict set main_count $domain $count
    dict set main_leaves $domain [dict get $leaf_nets $key]
  }
}

# Spare flops by cluster
set cluster_flops [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_(core|adc|hclk)_[0-9]+)_flop_} [$inst getName] -> cluster domain] } {
    dict lappend cluster_flops $cluster $inst
  }
}
if { ![dict size $cluster_flops] } {
  utl::error FLW 964 "No spare flops for their resets."
}

set violations [electrical_violations]
set moved 0
set removed_buffers 0
dict for { cluster flops } $cluster_flops {
  regexp {^spare_([a-z]+)_} $cluster -> domain
  set root [dict get $reset_domain_roots $domain]
  if { ![dict exists $main_leaves $root] } {
    utl::error FLW 965 "No reset leaves of $root for $cluster."
  }

  # A spare flop's reset counts where the first net above it with other loads clears flops of the domain.
  set stray {}
  foreach flop $flops {
    set net [[$flop findITerm RESET_B] getNet]
    while { $net ne "NULL" && (![dict exists $::spare_reset_summary [$net getName]]
      || ![llength [dict get $::spare_reset_summary [$net getName]]]) } {
      set driver [net_driver $net]
      if { ![string match "*dbITerm*" $driver] || ![is_reset_buffer [$driver getInst]]
        || [repeater_input [$driver getInst]] eq "NULL" } {
        set net NULL
        break
      }
      set net [[repeater_input [$driver getInst]] getNet]
    }
    if { $net eq "NULL" || $root ni [dict get $::spare_reset_summary [$net getName]] } {
      lappend stray $flop
    }
  }
  if { ![llength $stray] } {
    continue
  }

  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach flop $flops {
    set box [$flop getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]

  # Leaves by the distance from the cluster's centre to their nearest pin
  set candidates {}
  dict for { name net } [dict get $main_leaves $root] {
    set distance 1e18
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr { min($distance, abs(([$box xMin] + [$box xMax]) / 2 - $x)
        + abs(([$box yMin] + [$box yMax]) / 2 - $y)) }]
    }
    lappend candidates [list $distance $net]
  }
  set candidates [lsort -real -index 0 $candidates]

  foreach flop $stray {
    set iterm [$flop findITerm RESET_B]
    set old [$iterm getNet]
    set placed 0
    foreach candidate $candidates {
      lassign $candidate distance net
      if { [input_count $net] >= $reset_fanout_limit } {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      if { [electrical_violations] <= $violations } {
        set placed 1
        break
      }
      $iterm disconnect
      if { $old ne "NULL" } {
        $iterm connect $old
      }
    }
    if { !$placed } {
      utl::error FLW 966 "No reset leaf of $root with a free load takes [$flop getName] cleanly."
    }
    incr moved
    utl::info FLW 967 [format "%s reset from %s to %s, %.0f um from its cluster, now %d loads" [$flop getName] \
      [expr { $old eq "NULL" ? "no net" : [$old getName] }] [$net getName] [dbu_to_um $distance] [input_count $net]]

    # A buffer or inverter that drove only spare resets goes with its net, and so on up the chain.
    while { $old ne "NULL" && [input_count $old] == 0 } {
      set driver [net_driver $old]
      if { ![string match "*dbITerm*" $driver] || ![is_repeater [$driver getInst]] || [is_spare [$driver getInst]]
        || [[$driver getInst] isDoNotTouch] } {
        break
      }
      set buffer [$driver getInst]
      set input [repeater_input $buffer]
      set upper [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
      utl::info FLW 968 "Removed [$buffer getName], which drove only spare resets."
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr removed_buffers
      set old $upper
    }
  }
}
set violations [electrical_violations]
utl::info FLW 969 "Spare resets: $moved flops moved to leaves of their domain's reset, $removed_buffers buffers removed; $violations slew, capacitance and fanout violations at the placement estimate."
