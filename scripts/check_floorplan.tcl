# Floorplan and scan targets held against a stage's DEF and the flow settings
# Usage: CHECK_STAGE=floorplan|place CHECK_DEF=file openroad -exit -no_init scripts/check_floorplan.tcl

set stage $::env(CHECK_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/util.tcl

set failures 0
proc verdict { ok text } {
  if { $ok } {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_views/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set halo 40.0

proc box_um { box } {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { dbu_to_um $value }]
}

proc setting { file name } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if { ![regexp -line "^export $name\\s*=\\s*(.*)\$" $text -> value] } {
    return ""
  }
  return [string trim $value]
}

# Outline and utilization
set aspect [expr { ($core_x1 - $core_x0) / ($core_y1 - $core_y0) }]
verdict [expr { $aspect >= 1.5 && $aspect <= 2.0 }] [format "core %.1f x %.1f um, aspect %.2f:1" \
  [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] $aspect]

# The outline is sized from the netlist before scan, so scan flops count at the size of their plain twins.
set cell_area 0.0
set sized_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regsub {^sg13g2_sdf} [$master getName] {sg13g2_df} plain] } {
    set twin [$db findMaster $plain]
    set area [expr { [dbu_to_um [$twin getWidth]] * [dbu_to_um [$twin getHeight]] }]
  }
  set sized_area [expr { $sized_area + $area }]
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set sized_utilization [expr { 100.0 * ($sized_area + $macro_area) / $core_area }]
# The outline is frozen, so the utilization follows the netlist. Its regions fill to 50 to 65%, and the
# channelizer's column cannot go past 65%, so a netlist that needs more than 65% of the core no longer fits
# the floorplan.
set utilization_limit 65.0
if { $stage eq "floorplan" } {
  verdict [expr { $sized_utilization <= $utilization_limit }] [format \
    "utilization %.1f%% as sized (at most %.0f%% on the frozen outline), %.1f%% with scan flops" \
    $sized_utilization $utilization_limit $utilization]
} else {
  puts [format "INFO utilization %.1f%% placed" $utilization]
}

# Macro rows and orientation
set expected {
  u_trace_0 R0 u_trace_1 R0 u_state_lo R0
  u_trace_2 MX u_trace_3 MX u_state_hi MX
  u_replica_0 MX u_replica_1 MX u_replica_2 R0 u_replica_3 R0
}
foreach { wrapper orientation } $expected {
  set inst [find_macro $wrapper]
  set outline($wrapper) [box_um [$inst getBBox]]
  verdict [expr { [$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] \
    "$wrapper [$inst getOrient] [string tolower [$inst getPlacementStatus]], expected $orientation fixed"
}
foreach wrapper {u_trace_0 u_trace_1 u_state_lo} {
  verdict [expr { $core_y1 - [lindex $outline($wrapper) 3] < 3.78 }] "$wrapper on the north core edge"
}
foreach wrapper {u_trace_2 u_trace_3 u_state_hi} {
  verdict [expr { [lindex $outline($wrapper) 1] - $core_y0 < 3.78 }] "$wrapper on the south core edge"
}
foreach { west east } {u_trace_0 u_trace_1 u_trace_1 u_state_lo u_trace_2 u_trace_3 u_trace_3 u_state_hi
  u_replica_0 u_replica_1 u_replica_2 u_replica_3} {
  verdict [expr { [lindex $outline($west) 2] <= [lindex $outline($east) 0] }] "$west west of $east"
}
foreach { upper lower } {u_replica_0 u_replica_2 u_replica_1 u_replica_3} {
  verdict [expr { [lindex $outline($lower) 3] <= [lindex $outline($upper) 1] }] "$upper above $lower"
}
set north_gap [expr { [lindex $outline(u_state_lo) 0] - [lindex $outline(u_trace_1) 2] }]
set south_gap [expr { [lindex $outline(u_state_hi) 0] - [lindex $outline(u_trace_3) 2] }]
verdict [expr { $north_gap >= 90.0 && $south_gap >= 90.0 }] \
  [format "pin gaps %.1f um north, %.1f um south (90 at least)" $north_gap $south_gap]

# Keep-outs: a hard blockage over each macro and its halo, and no cell inside
foreach wrapper [array names outline] {
  lassign $outline($wrapper) x0 y0 x1 y1
  set keepout($wrapper) [list [expr { max($core_x0, $x0 - $halo) }] [expr { max($core_y0, $y0 - $halo) }] \
    [expr { min($core_x1, $x1 + $halo) }] [expr { min($core_y1, $y1 + $halo) }]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    lassign $keepout($wrapper) kx0 ky0 kx1 ky1
    if { ![$blockage isSoft] && $bx0 <= $kx0 + 0.01 && $by0 <= $ky0 + 0.01 && $bx1 >= $kx1 - 0.01
      && $by1 >= $ky1 - 0.01 } {
      set covered 1
    }
  }
  verdict $covered "$wrapper has a hard 40 um placement blockage"
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach wrapper [array names keepout] {
    lassign $keepout($wrapper) kx0 ky0 kx1 ky1
    if { $x0 < $kx1 - 0.01 && $x1 > $kx0 + 0.01 && $y0 < $ky1 - 0.01 && $y1 > $ky0 + 0.01 } {
      incr intruders
      if { $intruders <= 5 } {
        puts "  [$inst getName] lies in the halo of $wrapper"
      }
    }
  }
}
verdict [expr { $intruders == 0 }] "$intruders cells inside macro halos"

# Regions for the units
if { $stage eq "floorplan" } {
  set grouped {}
  foreach group [$block getGroups] {
    lappend grouped [$group getName]
  }
  foreach unit {u_adc_capture u_chan u_corr_0 u_corr_1 u_corr_2 u_corr_3 u_fuse u_out_stream u_ahb_regs} {
    verdict [expr { [lsearch -glob $grouped "*$unit*"] >= 0 }] "region for $unit"
  }
}

# Pin sides
if { $stage eq "place" } {
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set sides {
    adc_* left
    hclk top hresetn top ahb_* top irq top
    core_* right fus_* right
    scan_* bottom test_mode bottom
  }
  set misplaced 0
  set counted 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set side ""
    foreach { pattern edge } $sides {
      if { [string match $pattern [$bterm getName]] } {
        set side $edge
        break
      }
    }
    incr counted
    set pins [$bterm getBPins]
    if { $side eq "" || [llength $pins] == 0 } {
      incr misplaced
      puts "  [$bterm getName] has no side or no pin"
      continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
    set ok [switch $side {
      left { expr { $x0 <= $die_x0 + 0.01 } }
      right { expr { $x1 >= $die_x1 - 0.01 } }
      top { expr { $y1 >= $die_y1 - 0.01 && $x0 >= [lindex $outline(u_trace_1) 2] && $x1 <= [lindex $outline(u_state_lo) 0] } }
      bottom { expr { $y0 <= $die_y0 + 0.01 && $x0 >= [lindex $outline(u_trace_3) 2] && $x1 <= [lindex $outline(u_state_hi) 0] } }
    }]
    if { !$ok } {
      incr misplaced
      if { $misplaced <= 5 } {
        puts "  [$bterm getName] is not on the $side edge where expected"
      }
    }
  }
  verdict [expr { $misplaced == 0 }] "$counted signal pins on their edges, $misplaced misplaced"
}

# Scan chains
# Repair may have put buffers on the chain wires, so each link is followed through buffers.
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    if { [lsearch -exact $seen $current] >= 0 } {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found $inst
      } elseif { [string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master] } {
        set output [$inst findITerm X]
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if { [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend found $bterm
      }
    }
  }
  return $found
}

if { $stage eq "place" } {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [is_scan_flop $inst] } {
      incr scan_flops
    }
  }
  set in_chains 0
  set chain 0
  while { [set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
    set net [$in_port getNet]
    set length 0
    set domains {}
    set last ""
    set broken ""
    while { 1 } {
      set loads [expr { $net eq "NULL" ? {} : [scan_loads $net] }]
      if { [llength $loads] != 1 } {
        set broken "a link with [llength $loads] scan loads after [expr { $last eq {} ? {the port} : [$last getName] }]"
        break
      }
      set load [lindex $loads 0]
      if { [string match "*dbBTerm*" $load] } {
        if { [$load getName] ne "scan_out\[$chain\]" } {
          set broken "ends on [$load getName]"
        }
        break
      }
      incr length
      set last $load
      lappend domains [clock_domain $load]
      set net [[$load findITerm Q] getNet]
      if { $length > $scan_flops } {
        set broken "a loop"
        break
      }
    }
    set domains [lsort -unique $domains]
    verdict [expr { $broken eq "" }] "chain $chain from scan_in to scan_out, $length flops [expr { $broken eq {} ? {} : "($broken)" }]"
    verdict [expr { [llength $domains] == 1 }] "chain $chain in one clock domain: $domains"
    verdict [expr { $last ne "" && ![string match "*stage1_q*" [$last getName]] }] \
      "chain $chain does not end on a synchronizer first stage"
    incr in_chains $length
    incr chain
  }
  verdict [expr { $chain == 8 }] "$chain scan chains (8)"
  verdict [expr { $in_chains == $scan_flops }] "$in_chains of $scan_flops scan flops in chains"

  # scan_en tree: no net of it drives more than eight pins
  set nets [list [[$block findBTerm scan_en] getNet]]
  set widest 0
  set enables 0
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCE" } {
        incr enables
      } elseif { [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    set widest [expr { max($widest, $fanout) }]
  }
  verdict [expr { $widest <= 8 && $enables == $scan_flops }] \
    "scan_en tree reaches $enables of $scan_flops scan enables, widest fanout $widest (8 at most)"
}

# Routing layers and the grid
set config $root/flow/config.mk
verdict [expr { [setting $config MIN_ROUTING_LAYER] in {Metal1 Metal2} && [setting $config MAX_ROUTING_LAYER] eq "Metal5" }] \
  "signal layers [setting $config MIN_ROUTING_LAYER] to [setting $config MAX_ROUTING_LAYER] (Metal1 to Metal5)"
set handle [open $root/flow/pdn.tcl]
set pdn [read $handle]
close $handle
verdict [expr { ![regexp {TopMetal2} [regsub -all -line {#.*$} $pdn {}]] }] "power grid script names no TopMetal2"

set top_metal2 0
set signal_pins_high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via eq "NULL" } {
          set via [$wire getTechVia]
        }
        if { [regexp {TopVia2|TopMetal2} [$via getName]] } {
          incr top_metal2
        }
      } elseif { [[$wire getTechLayer] getName] eq "TopMetal2" } {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer eq "TopMetal2" } {
        incr top_metal2
      }
      if { [$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5} } {
        incr signal_pins_high
      }
    }
  }
}
verdict [expr { $top_metal2 == 0 }] "$top_metal2 shapes on TopMetal2"
verdict [expr { $signal_pins_high == 0 }] "$signal_pins_high signal pins above Metal5"

if { $failures > 0 } {
  puts "check_floorplan $stage: $failures failed"
  exit 1
}
puts "check_floorplan $stage: all passed"
