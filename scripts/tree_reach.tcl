# Clock tree reach of a placed layout, before the tree: for each clock, the way from its pin to the root cell and
# on to the farthest sink, in Manhattan um. Release 2.x's insertion scaled by the ratio of two layouts' reach
# estimates a new layout's insertion before its first tree.
# Usage: DEF=placed.def [SRAM_MACROS="..."] openroad -exit -no_init -no_splash scripts/tree_reach.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/util.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if { [info exists ::env(SRAM_MACROS)] } {
  set macros $::env(SRAM_MACROS)
}
foreach macro $macros {
  read_lef $sram_views/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc pin_centre { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    error "no placed pin $port"
  }
  return [centre [[lindex [$bterm getBPins] 0] getBBox]]
}

# Sinks by domain, with the macros' clock pins
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict lappend sinks [lindex [split [$inst getName] .] 0] [centre [$inst getBBox]]
    continue
  }
  if { ![regexp {^sg13g2_s?df} [$master getName]] || [is_spare $inst] } {
    continue
  }
  dict lappend sinks [clock_domain $inst] [centre [$inst getBBox]]
}

# Every SRAM is clocked by core_clk.
set core_sinks [dict get $sinks u_core_clk_mux]
foreach key [dict keys $sinks] {
  if { [string match "u_replica_*" $key] || [string match "u_trace_*" $key] || [string match "u_state_*" $key] } {
    lappend core_sinks {*}[dict get $sinks $key]
  }
}
dict set sinks u_core_clk_mux $core_sinks

set units [$block getDbUnitsPerMicron]
puts [format "%-9s %9s %9s %9s %9s %9s %7s" clock pin_x pin_y root_x root_y farthest reach]
foreach { clock mux } {core_clk u_core_clk_mux adc_clk u_adc_clk_mux hclk u_hclk_mux scan_clk u_core_clk_mux} {
  lassign [pin_centre $clock] pin_x pin_y
  lassign [centre [[lindex [find_unit_insts $mux] 0] getBBox]] root_x root_y
  set farthest 0.0
  foreach sink [dict get $sinks $mux] {
    lassign $sink x y
    set farthest [expr { max($farthest, abs($x - $root_x) + abs($y - $root_y)) }]
  }
  set trunk [expr { abs($pin_x - $root_x) + abs($pin_y - $root_y) }]
  puts [format "%-9s %9.0f %9.0f %9.0f %9.0f %9.0f %7.0f" $clock [expr { $pin_x / $units }] [expr { $pin_y / $units }] \
    [expr { $root_x / $units }] [expr { $root_y / $units }] [expr { $farthest / $units }] \
    [expr { ($trunk + $farthest) / $units }]]
}
