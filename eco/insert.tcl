# ECO stage 1: the changed cones into the 1.0 database, dead logic swept, new registers on clock and scan, placed

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/util.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Registers by name without the cell-type suffix that synthesis appends
# The database keeps the netlist's brackets escaped.
proc register_key { name } {
  return [regsub -all {\\([][])} [regsub {\$_[A-Z_]+_$} $name ""] {\1}]
}

proc database_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

set by_key [dict create]
foreach inst [$block getInsts] {
  dict set by_key [register_key [$inst getName]] $inst
}

proc key_inst { key } {
  if { ![dict exists $::by_key $key] } {
    utl::error ECO 1 "No instance $key in the database."
  }
  return [dict get $::by_key $key]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error ECO 2 "[$inst getName] has no pin $pin."
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Signal loads of a net, without antenna diodes
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# New nets of the cones, by name
set eco_nets [dict create]
proc eco_net { name } {
  if { ![dict exists $::eco_nets $name] } {
    dict set ::eco_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::eco_nets $name]
}

# Input ports feed the logic through their port buffer.
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error ECO 3 "No port $name."
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if { [llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [pin_net [[lindex $loads 0] getInst] X]
  }
  return $net
}

# A tie cell for each constant input, placed later beside its load
set ties {}
proc tie_net { value } {
  set master [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]
  set pin [expr { $value ? "L_HI" : "L_LO" }]
  set name "eco_tie_[llength $::ties]"
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::ties $inst
  lappend ::added $inst
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm $pin] connect $net
  return $net
}

proc resolve { reference } {
  lassign $reference kind first second
  switch $kind {
    const { return [tie_net $first] }
    port { return [port_net $first] }
    pin { return [pin_net [key_inst $first] $second] }
    net { return [eco_net $first] }
  }
  utl::error ECO 4 "Unknown reference $reference."
}

# Fill out, so that the new cells find free sites, and every other placed cell held
set fill_before [llength [$block getInsts]]
remove_fillers
set fill_removed [expr { $fill_before - [llength [$block getInsts]] }]
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend held $inst
  }
}
set added {}

# New registers, as scan flops
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master connections
  if { [dict exists $scan_twins $master] } {
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
  dict set by_key [register_key $name] $inst
  lappend added $inst
  lappend new_registers $inst $connections
}

# Cone cells
foreach entry $eco_cells {
  lassign $entry name master inputs outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name eco_$name]]
  lappend added $inst
  foreach { pin reference } $outputs {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  foreach { pin reference } $inputs {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# Changed endpoints: the old net loses the pin, and its driver becomes a candidate for the sweep
set candidates {}
set touched_nets {}
set rewired 0
foreach entry $eco_endpoints {
  lassign $entry kind first second third
  if { $kind eq "port" } {
    set bterm [$block findBTerm $first]
    set driver [net_driver [$bterm getNet]]
    set buffer [$driver getInst]
    if { ![string match "sg13g2_buf_*" [[$buffer getMaster] getName]] } {
      utl::error ECO 5 "Output $first has no port buffer."
    }
    set iterm [$buffer findITerm A]
    set reference $second
  } else {
    set iterm [[key_inst $first] findITerm $second]
    set reference $third
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend touched_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [resolve $reference]
  if { $old ne "NULL" } {
    set driver [net_driver $old]
    if { $driver ne "NULL" && ![string match "*dbBTerm*" $driver] } {
      lappend candidates [$driver getInst]
    }
  }
  incr rewired
}

# Dead logic: combinational cells, buffers and diodes whose outputs drive nothing any more
set removed {}
set destroyed [dict create]
while { [llength $candidates] > 0 } {
  set inst [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if { [dict exists $destroyed $inst] } {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || $inst in $added } {
    continue
  }
  set live 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      if { [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
        set live 1
      }
      lappend outputs $net
    }
  }
  if { $live } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed $name
  dict set destroyed $inst 1
  odb::dbInst_destroy $inst
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      lappend removed [[$iterm getInst] getName]
      dict set destroyed [$iterm getInst] 1
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    lappend touched_nets [$net getName]
    if { [llength [net_loads $net]] == 0 } {
      set driver [net_driver $net]
      if { $driver ne "NULL" && ![string match "*dbBTerm*" $driver] } {
        lappend candidates [$driver getInst]
      }
    }
  }
}
set live {}
foreach inst $held {
  if { ![dict exists $destroyed $inst] } {
    lappend live $inst
  }
}
set held $live

# First places
proc connected_places { inst placed } {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && [dict exists $placed $cell] } {
        lappend places [dict get $placed $cell]
      }
    }
  }
  return $places
}

proc middle { places } {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr { $x / [llength $places] }] [expr { $y / [llength $places] }]]
}

set placed [dict create]
foreach inst $held {
  dict set placed $inst [inst_center $inst]
}
# Every new cell moves to the middle of what it connects to, in rounds, so that cells that touch only new
# cells settle between their placed neighbours. Clock and reset nets are not hooked up yet, and nets of
# more than 40 pins are left out, so only the data connections count.
for { set round 0 } { $round < 30 } { incr round } {
  set next [dict create]
  foreach inst $added {
    set places [connected_places $inst $placed]
    if { [llength $places] > 0 } {
      dict set next $inst [middle $places]
    }
  }
  dict for { inst place } $next {
    dict set placed $inst $place
  }
}

# Clock trees
# A tree is named by the cell at its root (clock gate, mux or port). Its nets are either leaves, which reach
# register or SRAM clock pins, or inner nets, which drive only tree buffers.
proc is_tree_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc tree_root { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || [string match "*dbBTerm*" $driver] } {
      return $net
    }
    set cell [$driver getInst]
    if { ![is_tree_buffer $cell] } {
      return $net
    }
    set net [[lindex [lmap iterm [$cell getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getNet]
  }
}

# Each net of a tree carries its parity, the count of inverters from the root modulo 2.
proc tree_nets { root } {
  set leaves {}
  set inner {}
  set parity [dict create $root 0]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [$iterm getInst]
      if { [is_tree_buffer $cell] } {
        incr buffers
        set flip [string match "sg13g2_inv_*" [[$cell getMaster] getName]]
        foreach out [$cell getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            dict set parity [$out getNet] [expr { [dict get $parity $net] ^ $flip }]
            lappend queue [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    } elseif { $buffers > 0 } {
      lappend inner $net
    }
  }
  set ::tree_parity $parity
  return [list $leaves $inner]
}

proc net_place { net } {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [inst_center [$iterm getInst]]
  }
  return [middle $places]
}

# New registers on a tree: in groups of at most 8 within 50 um, each group on a leaf of the same tree within
# 60 um that has room, else on a new leaf buffer, a copy of the tree's nearest leaf buffer, hung on the
# nearest inner net with room. Hooking onto a far leaf would stretch that leaf and its seven sinks.
set clock_groups [dict create]
foreach { inst connections } $new_registers {
  foreach { pin reference } $connections {
    if { $pin eq "CLK" } {
      set model [key_inst [lindex $reference 1]]
      set root [tree_root [[$model findITerm CLK] getNet]]
      dict lappend clock_groups $root $inst
    }
  }
}
set new_leaves 0
dict for { root flops } $clock_groups {
  lassign [tree_nets $root] leaves inner
  while { [llength $flops] > 0 } {
    set seed [lindex $flops 0]
    set here [dict get $placed $seed]
    set flops [lsort -command [list apply {{here a b} {
      expr { [distance $here [dict get $::placed $a]] - [distance $here [dict get $::placed $b]] }
    }} $here] $flops]
    # A leaf spans at most 50 um from its first register, as the tree builder's sink clusters do; a leaf
    # stretched across the die broke the clock slew limit.
    set group {}
    set rest {}
    foreach flop $flops {
      if { [llength $group] < 8 && [distance $here [dict get $placed $flop]] <= [um 50] } {
        lappend group $flop
      } else {
        lappend rest $flop
      }
    }
    set flops $rest
    set center [middle [lmap flop $group { dict get $placed $flop }]]

    set target ""
    foreach leaf $leaves {
      if { [clock_sinks $leaf] + [llength $group] <= 8 && [distance $center [net_place $leaf]] <= [um 60] } {
        set target $leaf
        break
      }
    }
    if { $target eq "" } {
      # The new leaf must keep the polarity of the model leaf, so its parent has the model's parent parity.
      set model ""
      foreach leaf $leaves {
        set gap [distance $center [net_place $leaf]]
        if { $model eq "" || $gap < $model_distance } {
          set model $leaf
          set model_distance $gap
        }
      }
      set master [[[net_driver $model] getInst] getMaster]
      set flip [string match "sg13g2_inv_*" [$master getName]]
      set wanted [expr { [dict get $::tree_parity $model] ^ $flip }]
      set parent ""
      foreach net $inner {
        if { [clock_sinks $net] >= 8 || [dict get $::tree_parity $net] != $wanted } {
          continue
        }
        set gap [distance $center [net_place $net]]
        if { $parent eq "" || $gap < $parent_distance } {
          set parent $net
          set parent_distance $gap
        }
      }
      if { $parent eq "" } {
        utl::error ECO 6 "No inner net with room on the tree of [$root getName]."
      }
      set buffer [odb::dbInst_create $block $master eco_clkbuf_$new_leaves]
      set target [odb::dbNet_create $block eco_clknet_$new_leaves]
      $target setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $parent
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $target
        }
      }
      lappend added $buffer
      dict set placed $buffer $center
      puts $report "clock leaf eco_clkbuf_$new_leaves ([$master getName]) on [$parent getName] for [llength $group] registers"
      incr new_leaves
    } else {
      puts $report "clock leaf [$target getName] takes [llength $group] registers"
    }
    foreach flop $group {
      [$flop findITerm CLK] connect $target
    }
  }
}

# Resets and other shared pins from the nearest resembled 1.0 register
proc nearest_net { inst pin keys } {
  set here [dict get $::placed $inst]
  set best ""
  foreach key $keys {
    set other [key_inst $key]
    set gap [distance $here [inst_center $other]]
    if { $best eq "" || $gap < $best_distance } {
      set best [pin_net $other $pin]
      set best_distance $gap
    }
  }
  return $best
}

foreach { inst connections } $new_registers {
  foreach { pin reference } $connections {
    if { $pin eq "CLK" } {
      continue
    } elseif { [lindex $reference 0] eq "like" } {
      [$inst findITerm $pin] connect [nearest_net $inst $pin [lrange $reference 1 end]]
    } else {
      [$inst findITerm $pin] connect [resolve $reference]
    }
  }
}

# Scan: each new register joins a chain of its domain ahead of the nearest scan flop of that domain
set scan_flops {}
foreach inst $held {
  if { [is_scan_flop $inst] } {
    lappend scan_flops $inst
  }
}
set chained 0
foreach { inst connections } $new_registers {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set here [dict get $placed $inst]
  set domain [clock_domain $inst]
  set best ""
  foreach other $scan_flops {
    set gap [distance $here [inst_center $other]]
    if { ($best eq "" || $gap < $best_distance) && [clock_domain $other] eq $domain } {
      set best $other
      set best_distance $gap
    }
  }
  if { $best eq "" } {
    utl::error ECO 7 "No scan chain of $domain for [$inst getName]."
  }
  set scan_in [$best findITerm SCD]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $chain_net
  $scan_in connect [pin_net $inst Q]
  set enable ""
  foreach other $scan_flops {
    set net [[$other findITerm SCE] getNet]
    if { [clock_domain $other] ne $domain || [llength [net_loads $net]] >= 8 } {
      continue
    }
    set gap [distance $here [inst_center $other]]
    if { $enable eq "" || $gap < $enable_distance } {
      set enable $net
      set enable_distance $gap
    }
  }
  if { $enable eq "" } {
    utl::error ECO 10 "No scan enable net of $domain has room for [$inst getName]."
  }
  [$inst findITerm SCE] connect $enable
  puts $report "scan [$inst getName] ahead of [$best getName] ($domain)"
  incr chained
}

# Places, then legal sites for the new cells only
foreach inst $added {
  if { ![dict exists $placed $inst] } {
    utl::error ECO 8 "No place found for [$inst getName]."
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Supplies of the new cells
global_connect

puts $report "fill cells removed: $fill_removed"
puts $report "cells added: [llength $added]"
puts $report "new registers: [expr { [llength $new_registers] / 2 }]"
puts $report "new clock leaf buffers: $new_leaves"
puts $report "endpoints rewired: $rewired"
puts $report "scan flops chained: $chained"
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "removed $name"
}
close $report
utl::info ECO 9 "[llength $added] cells added, [llength $removed] removed, $rewired endpoints rewired."

# Nets that the ECO made or whose pins it changed, for the parasitics of the next stage
set changed_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name $touched_nets {
  dict set changed_nets $name 1
}
set listing [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $listing $name
}
close $listing

write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
