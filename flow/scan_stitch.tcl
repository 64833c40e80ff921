# Scan chains stitched by location after the first global placement
# Each chain stays in one clock domain. The chains of a domain take equal strips of its flops from west to east,
# and each strip is walked in rows of 20 um, snaking west and east.

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set band_height [um 20]

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops by clock domain
set domains [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  if { [is_spare $inst] } {
    incr spare_flops
    continue
  }
  dict lappend domains [clock_domain $inst] $inst
}
utl::info FLW 914 "Left $spare_flops spare flops out of the scan chains."

# Chains per domain: one each, the rest by flop count
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if { [dict size $domains] > $chain_count } {
  utl::error FLW 911 "[dict size $domains] clock domains but only $chain_count scan chains."
}
set chains_of [dict create]
dict for { domain flops } $domains {
  dict set chains_of $domain 1
}
for { set spare [expr { $chain_count - [dict size $domains] }] } { $spare > 0 } { incr spare -1 } {
  set best ""
  set best_length 0
  dict for { domain flops } $domains {
    set length [expr { double([llength $flops]) / [dict get $chains_of $domain] }]
    if { $length > $best_length } {
      set best $domain
      set best_length $length
    }
  }
  dict incr chains_of $best
}

# Order of each chain
set chains {}
dict for { domain flops } $domains {
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]] {
    lindex $entry 1
  }]
  set strips [dict get $chains_of $domain]
  set total [llength $by_x]
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { $strip * $total / $strips }]
    set last [expr { ($strip + 1) * $total / $strips - 1 }]
    set keyed {}
    foreach inst [lrange $by_x $first $last] {
      lassign [$inst getLocation] x y
      set band [expr { $y / $band_height }]
      set along [expr { $band % 2 ? -$x : $x }]
      lappend keyed [list $band $along $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # A chain may not end on the first stage of a synchronizer, so one found there trades places with the
    # nearest flop before it that is not one.
    set end [expr { [llength $order] - 1 }]
    for { set index $end } { $index >= 0 } { incr index -1 } {
      if { ![string match "*stage1_q*" [[lindex $order $index] getName]] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 912 "Chain in $domain holds only synchronizer first stages."
    }
    if { $index != $end } {
      set swap [lindex $order $index]
      lset order $index [lindex $order $end]
      lset order $end $swap
    }
    lappend chains [list $domain $order]
  }
}

# Stitching from scan_in to scan_out
set index 0
foreach chain $chains {
  lassign $chain domain order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # The RTL ties the scan output low, so the tie cell goes once the port leaves its net.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tied [$out_port getNet]
  if { $tied ne "NULL" } {
    $out_port disconnect
    if { [llength [$tied getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$tied getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach iterm [$tied getITerms] {
          if { [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]] } {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  $out_port connect $previous

  utl::info FLW 913 "Scan chain $index: [llength $order] flops of $domain."
  incr index
}
