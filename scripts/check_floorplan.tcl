# Floorplan and scan targets held against a stage's DEF and the flow settings
# Usage: CHECK_STAGE=floorplan|place|final CHECK_DEF=file openroad -exit -no_init scripts/check_floorplan.tcl
# The spare reach is measured over the regions of CHECK_REGIONS_DEF (build/floorplan/nueces_csc.def by default).

set stage $::env(CHECK_STAGE)
if { $stage ni {floorplan place final} } {
  puts "FAIL unknown stage $stage"
  exit 1
}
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
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if { [info exists ::env(CHECK_MACROS)] } {
  set macros $::env(CHECK_MACROS)
}
foreach macro $macros {
  read_lef $sram_views/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
# The long part's outline is derived from its own netlist and not frozen yet, and its state wrappers hold two banks.
set long_part [expr { [$block getName] eq "nueces_csc_long" }]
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
# The die is held to the RTL freeze's.
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
if { $long_part } {
  puts [format "INFO die %.2f x %.2f um, derived from the netlist at the floorplan and not frozen" $die_width $die_height]
} else {
  verdict [expr { abs($die_width - 2295.84) < 0.005 && abs($die_height - 1459.08) < 0.005 }] \
    [format "die %.2f x %.2f um (2295.84 x 1459.08 at the RTL freeze)" $die_width $die_height]
}
set aspect [expr { ($core_x1 - $core_x0) / ($core_y1 - $core_y0) }]
verdict [expr { $aspect >= 1.5 && $aspect <= 2.0 }] [format "core %.1f x %.1f um, aspect %.2f:1" \
  [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] $aspect]

# Starting utilization: the netlist's cells with scan flops at the size of their plain twins, as the outline was
# sized, and macros over the core. The die is frozen, so this follows the netlist and sets no bound here: the
# fit binds in the regions, which the floorplan step sizes from their cells.
set cell_area 0.0
set sized_area 0.0
set spare_area 0.0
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
  if { [is_spare $inst] } {
    set spare_area [expr { $spare_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regsub {^sg13g2_sdf} [$master getName] {sg13g2_df} plain] } {
    set twin [$db findMaster $plain]
    set area [expr { [dbu_to_um [$twin getWidth]] * [dbu_to_um [$twin getHeight]] }]
  }
  set sized_area [expr { $sized_area + $area }]
}
set starting_utilization 56.0
set sizing [expr { $long_part ? "target %.0f%%, outline not frozen" : "specification: %.0f%% at the RTL freeze" }]
puts [format "INFO utilization at %s: %.1f%% as the outline was sized ($sizing), %.1f%% with the spares (%.0f um2), %.1f%% with scan flops and spares" \
  $stage [expr { 100.0 * ($sized_area + $macro_area) / $core_area }] $starting_utilization \
  [expr { 100.0 * ($sized_area + $spare_area + $macro_area) / $core_area }] $spare_area \
  [expr { 100.0 * ($cell_area + $spare_area + $macro_area) / $core_area }]]

# Macro rows and orientation
set expected {
  u_trace_0 R0 u_trace_1 R0 u_state_lo R0
  u_trace_2 MX u_trace_3 MX u_state_hi MX
  u_replica_0 MX u_replica_1 MX u_replica_2 R0 u_replica_3 R0
}
# In the long part u_state_lo and u_state_hi name the west bank (u_macro), and the east banks follow.
if { $long_part } {
  foreach wrapper {u_state_lo u_state_hi} orientation {R0 MX} {
    lappend expected ${wrapper}_east $orientation
  }
}
proc wrapper_macro { wrapper } {
  if { !$::long_part || ![regexp {^(u_state_(lo|hi))(_east)?$} $wrapper -> name - east] } {
    return [find_macro $wrapper]
  }
  set banks [lsort -command { apply { { a b } { expr { [string match "*.u_macro" [$a getName]] ? -1 : 1 } } } } \
    [find_macros $name]]
  if { [llength $banks] != 2 } {
    verdict 0 "$name holds [llength $banks] banks, expected 2"
    return [lindex $banks 0]
  }
  return [lindex $banks [expr { $east eq "" ? 0 : 1 }]]
}
foreach { wrapper orientation } $expected {
  set inst [wrapper_macro $wrapper]
  set outline($wrapper) [box_um [$inst getBBox]]
  verdict [expr { [$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] \
    "$wrapper [$inst getOrient] [string tolower [$inst getPlacementStatus]], expected $orientation fixed"
}
set north_row {u_trace_0 u_trace_1 u_state_lo}
set south_row {u_trace_2 u_trace_3 u_state_hi}
set west_east {u_trace_0 u_trace_1 u_trace_1 u_state_lo u_trace_2 u_trace_3 u_trace_3 u_state_hi
  u_replica_0 u_replica_1 u_replica_2 u_replica_3}
if { $long_part } {
  lappend north_row u_state_lo_east
  lappend south_row u_state_hi_east
  lappend west_east u_state_lo u_state_lo_east u_state_hi u_state_hi_east
}
foreach wrapper $north_row {
  verdict [expr { $core_y1 - [lindex $outline($wrapper) 3] < 3.78 }] "$wrapper on the north core edge"
}
foreach wrapper $south_row {
  verdict [expr { [lindex $outline($wrapper) 1] - $core_y0 < 3.78 }] "$wrapper on the south core edge"
}
foreach { west east } $west_east {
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
if { $stage in {place final} } {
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

# Spare cells
# Cells per cluster by kind, with their masters
set spare_kinds {
  nand2 {sg13g2_nand2_1 4} nor2 {sg13g2_nor2_1 4} inv {sg13g2_inv_1 4} aoi21 {sg13g2_a21oi_1 2}
  oai21 {sg13g2_o21ai_1 2} mux2 {sg13g2_mux2_1 2} xor2 {sg13g2_xor2_1 2} xnor2 {sg13g2_xnor2_1 2}
  buf {sg13g2_buf_4 2} diode {sg13g2_antennanp 2} flop {sg13g2_sdfrbpq_1 4} tielo {sg13g2_tielo 8}
}
# Before the clock tree, a spare flop's clock hangs on its branch's root, so that the tree builder leaves a
# leaf with free fanout beside the cluster. Its reset pin stays on a reset net of its domain for good, and the
# diodes are left unconnected.
array set spare_clock_root {core u_core_root_gate core_free u_core_free_gate adc u_adc_clk_mux hclk u_hclk_mux}
set tie_load_limit 8

# Used spares of an ECO, from the list that USED_SPARES names (instance, then its function). They keep their
# name, master and place, and are listed apart; the tie and reach rules hold for the free ones.
set used_spares [dict create]
if { [info exists ::env(USED_SPARES)] } {
  set channel [open $::env(USED_SPARES)]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*(spare_\S+)\s*(.*)$} $line -> name function] } {
      dict set used_spares $name [string trim $function]
    }
  }
  close $channel
}
proc is_used { inst } {
  dict exists $::used_spares [$inst getName]
}

set spare_insts {}
foreach inst [$block getInsts] {
  if { [is_spare $inst] } {
    lappend spare_insts $inst
  }
}
set spare_count [llength $spare_insts]
set cluster_domain [dict create]
set cluster_insts [dict create]
set cluster_kinds [dict create]

proc spare_problem { count_name text } {
  upvar $count_name count
  incr count
  if { $count <= 5 } {
    puts "  $text"
  }
}

if { $stage eq "floorplan" } {
  puts "INFO no spares at the floorplan stage ($spare_count found), so the spare checks start at placement"
} elseif { $spare_count == 0 } {
  verdict 0 "no spare cells in the layout"
} else {
  set unnamed 0
  set wrong_master 0
  set unlocked 0
  set untied 0
  set driven 0
  set anchored 0
  set by_kind [dict create]
  set cluster_used [dict create]
  set idle_used {}
  foreach inst $spare_insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(spare_(core|adc|hclk)_([0-9][0-9]))_([a-z0-9]+)_([0-9]+)$} $name -> cluster domain number kind index]
      || ![dict exists $spare_kinds $kind] } {
      spare_problem unnamed "$name does not read as spare_<domain>_<NN>_<kind>_<i>"
      continue
    }
    dict set cluster_domain $cluster $domain
    dict lappend cluster_insts $cluster $inst
    dict incr cluster_kinds "$cluster $kind"
    dict incr by_kind $kind
    set expected_master [lindex [dict get $spare_kinds $kind] 0]
    if { $master ne $expected_master } {
      spare_problem wrong_master "$name is $master, expected $expected_master"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      spare_problem unlocked "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }

    # A used cell must be wired into the logic: an input off its cluster's ties or an output that reaches more
    # than free spares. Its reset pin, if any, stays on a reset net.
    if { [is_used $inst] } {
      dict lappend cluster_used $cluster $kind
      set wired 0
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if { $net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal]) } {
          continue
        }
        if { $kind eq "flop" && $pin eq "RESET_B" } {
          if { [string match "spare_*" [$net getName]] } {
            spare_problem untied "$name $pin is on [$net getName], not on a reset net"
          } else {
            incr anchored
          }
          continue
        }
        if { [$iterm isInputSignal] && ![string match "${cluster}_tie_*" [$net getName]] } {
          set wired 1
        }
        if { [$iterm isOutputSignal] } {
          foreach load [$net getITerms] {
            if { [$load isInputSignal] && (![is_spare [$load getInst]] || [is_used [$load getInst]]) } {
              set wired 1
            }
          }
        }
      }
      if { !$wired } {
        lappend idle_used $name
      }
      continue
    }

    # Inputs on the cluster's own tie nets; before the tree, flop clock and reset on their branch root and reset net
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] } {
        if { $kind ne "tielo" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          spare_problem driven "$name $pin drives net [$net getName]"
        }
        continue
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $kind eq "diode" } {
        if { $net ne "NULL" } {
          spare_problem untied "$name $pin is on [$net getName], not unconnected"
        }
        continue
      }
      # A spare flop's reset stays on a reset net of its domain, never on a tie.
      if { $kind eq "flop" && $pin eq "RESET_B" } {
        if { $net ne "NULL" && ![string match "spare_*" [$net getName]] } {
          incr anchored
        } else {
          spare_problem untied "$name $pin is on [expr { $net eq {NULL} ? {no net} : [$net getName] }], not on a reset net"
        }
        continue
      }
      set driver [expr { $net eq "NULL" ? "NULL" : [net_driver $net] }]
      set tied [expr { [string match "*dbITerm*" $driver] && [is_spare [$driver getInst]]
        && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"
        && [string match "${cluster}_tie_*" [$net getName]] && [string match "${cluster}_tielo_*" [[$driver getInst] getName]] }]
      if { $tied } {
        continue
      }
      if { $stage eq "place" && $kind eq "flop" && $pin eq "CLK" && [string match "*dbITerm*" $driver] } {
        set source [[$driver getInst] getName]
        set roots [list $spare_clock_root($domain)]
        if { $domain eq "core" && $index == 3 } {
          lappend roots $spare_clock_root(core_free)
        }
        if { [lindex [split $source .] 0] in $roots } {
          incr anchored
          continue
        }
      }
      spare_problem untied "$name $pin is on [expr { $net eq {NULL} ? {no net} : [$net getName] }], not on a tie net of $cluster"
    }
  }
  verdict [expr { $unnamed == 0 }] "$spare_count spare cells, $unnamed with a name outside the pattern"
  verdict [expr { $wrong_master == 0 }] "$wrong_master spare cells of the wrong master"
  verdict [expr { $unlocked == 0 }] "$unlocked spare cells not fixed"
  verdict [expr { $untied == 0 }] "$untied spare inputs off their cluster's tie nets"
  verdict [expr { $driven == 0 }] "$driven spare outputs connected"
  puts "INFO $anchored spare flop pins on their reset nets, and before the tree on their branch roots"

  # Used spares by name
  if { [info exists ::env(USED_SPARES)] } {
    set absent {}
    foreach name [lsort [dict keys $used_spares]] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" || ![is_spare $inst] } {
        lappend absent $name
        continue
      }
      puts "INFO used $name [[$inst getMaster] getName]: [dict get $used_spares $name]"
    }
    verdict [expr { [llength $absent] == 0 }] \
      "[dict size $used_spares] used spares listed, [llength $absent] not in the layout[expr { [llength $absent] ? ": [lindex $absent 0]" : "" }]"
    verdict [expr { [llength $idle_used] == 0 }] \
      "[llength $idle_used] used spares still idle on their ties[expr { [llength $idle_used] ? ": [lindex $idle_used 0]" : "" }]"
  }

  # Mix of each cluster
  set kinds_line {}
  foreach kind [dict keys $spare_kinds] {
    lappend kinds_line "$kind [expr { [dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0 }]"
  }
  puts "INFO spares by kind: [join $kinds_line {, }]"
  set per_domain [dict create]
  foreach cluster [lsort [dict keys $cluster_insts]] {
    dict incr per_domain [dict get $cluster_domain $cluster]
    set differences {}
    dict for { kind expected } $spare_kinds {
      set count [lindex $expected 1]
      set found [expr { [dict exists $cluster_kinds "$cluster $kind"] ? [dict get $cluster_kinds "$cluster $kind"] : 0 }]
      if { $found != $count } {
        lappend differences "$found $kind (expected $count)"
      }
    }
    set used_text ""
    if { [dict exists $cluster_used $cluster] } {
      set used_kinds [dict create]
      foreach kind [dict get $cluster_used $cluster] {
        dict incr used_kinds $kind
      }
      set used_count [llength [dict get $cluster_used $cluster]]
      set used_text [format "; %d used (%s), %d free" $used_count [join [lmap {kind count} [lsort -stride 2 $used_kinds] {list $kind $count}] {, }] \
        [expr { [llength [dict get $cluster_insts $cluster]] - $used_count }]]
    }
    verdict [expr { [llength $differences] == 0 }] \
      "$cluster: [llength [dict get $cluster_insts $cluster]] cells[expr { [llength $differences] ? ", [join $differences {, }]" : ", mix as listed" }]$used_text"
  }
  puts "INFO spare clusters by domain: $per_domain"

  # Tie nets: one tie cell each, at most eight loads, all of them spares
  set heavy 0
  set foreign 0
  set tie_nets 0
  foreach inst $spare_insts {
    if { [[$inst getMaster] getName] ne "sg13g2_tielo" } {
      continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if { $net eq "NULL" } {
      continue
    }
    incr tie_nets
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
        if { ![is_spare [$iterm getInst]] && ![is_used $inst] } {
          spare_problem foreign "tie net [$net getName] feeds [[$iterm getInst] getName]"
        }
      }
    }
    if { $loads > $tie_load_limit } {
      spare_problem heavy "tie net [$net getName] has $loads loads"
    }
  }
  verdict [expr { $heavy == 0 && $foreign == 0 }] \
    "$tie_nets spare tie nets, $heavy over $tie_load_limit loads, $foreign feeding other cells"

  # Reach of each domain's clusters, measured by the helper over the floorplan's regions
  set regions_def [expr { [info exists ::env(CHECK_REGIONS_DEF)] ? $::env(CHECK_REGIONS_DEF) : "$root/build/floorplan/nueces_csc.def" }]
  if { ![file readable $regions_def] } {
    verdict 0 "spare reach: no floorplan DEF with the regions at $regions_def"
  } else {
    set centres [file tempfile centres_file]
    foreach cluster [lsort [dict keys $cluster_insts]] {
      set x0 1e12
      set y0 1e12
      set x1 -1e12
      set y1 -1e12
      foreach inst [dict get $cluster_insts $cluster] {
        if { [is_used $inst] } {
          continue
        }
        lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
        set x0 [expr { min($x0, $bx0) }]
        set y0 [expr { min($y0, $by0) }]
        set x1 [expr { max($x1, $bx1) }]
        set y1 [expr { max($y1, $by1) }]
      }
      if { $x1 < $x0 } {
        continue
      }
      puts $centres [format "%s %s %.3f %.3f" $cluster [dict get $cluster_domain $cluster] \
        [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
    }
    close $centres
    # adc_clk and hclk flops, whose areas reach beyond their regions
    set flops [file tempfile flops_file]
    set domain_names {u_core_clk_mux core u_adc_clk_mux adc u_hclk_mux hclk}
    foreach inst [$block getInsts] {
      if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [is_spare $inst] } {
        continue
      }
      set clock_root [clock_domain $inst]
      if { [dict exists $domain_names $clock_root] } {
        lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
        puts $flops [format "%s %.3f %.3f" [dict get $domain_names $clock_root] [expr { ($bx0 + $bx1) / 2 }] [expr { ($by0 + $by1) / 2 }]]
      }
    }
    close $flops

    # The reach is the layout's setting.
    set channel [open $root/flow/config.mk]
    set settings [read $channel]
    close $channel
    if { ![regexp -line {^export SPARE_REACH_UM *= *([0-9.]+)} $settings -> reach]
      || ![regexp -line {^export SPARE_NEAR_REACH_UM *= *([0-9.]+)} $settings -> near_reach] } {
      verdict 0 "spare reach: no SPARE_REACH_UM or SPARE_NEAR_REACH_UM in flow/config.mk"
      set reach 0
      set near_reach 0
    }
    set status [catch { exec python3 $root/scripts/spare_reach.py $regions_def $centres_file --reach $reach \
      --near-reach $near_reach --flops $flops_file 2>@1 } output]
    file delete $centres_file $flops_file
    set judged 0
    foreach line [split $output "\n"] {
      if { [regexp {^(PASS|FAIL) (.*)$} $line -> word text] } {
        verdict [expr { $word eq "PASS" }] "spare reach, $text"
        incr judged
      } elseif { [string trim $line] ni {"" "child process exited abnormally"} } {
        puts "  $line"
      }
    }
    if { $judged == 0 || ($status != 0 && ![regexp -line {^FAIL } $output]) } {
      verdict 0 "spare reach helper gave no verdict (exit status $status)"
    }
  }
}

# Scan chains
# Repair may have put buffers on the chain wires, and after routing inverter pairs too, so each link is followed
# through both.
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
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found $inst
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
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

if { $stage in {place final} } {
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] } {
      continue
    }
    if { [is_spare $inst] } {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if { [info exists ::env(USED_SPARES)] } {
    set used_flops 0
    foreach inst [$block getInsts] {
      if { [is_scan_flop $inst] && [is_used $inst] } {
        incr used_flops
      }
    }
    puts "INFO $scan_flops scan flops, $spare_flops spare flops counted apart, $used_flops of them used"
  } else {
    puts "INFO $scan_flops scan flops, $spare_flops spare flops counted apart"
  }
  set chained_spares {}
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
      if { [is_spare $load] } {
        lappend chained_spares "[$load getName] on chain $chain"
        set net [[$load findITerm Q] getNet]
        continue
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
  verdict [expr { [llength $chained_spares] == 0 }] \
    "[llength $chained_spares] spare flops on a chain[expr { [llength $chained_spares] ? ": [lindex $chained_spares 0]" : "" }]"

  # scan_en tree: no net of it drives more than eight pins
  set nets [list [[$block findBTerm scan_en] getNet]]
  set widest 0
  set enables 0
  set spare_enables 0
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
        if { [is_spare $inst] } {
          incr spare_enables
        } else {
          incr enables
        }
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set widest [expr { max($widest, $fanout) }]
  }
  verdict [expr { $widest <= 8 && $enables == $scan_flops }] \
    "scan_en tree reaches $enables of $scan_flops scan enables, widest fanout $widest (8 at most)"
  verdict [expr { $spare_enables == 0 }] "scan_en reaches $spare_enables spare flop enables (their SCE is tied low)"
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
