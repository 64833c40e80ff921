# Clock tree levels: cells, fanout and delay per level, the latest and earliest sink paths, spare taps

source [file join [file dirname [info script]] layout_session.tcl]

set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set parasitics [load_layout $mode $corner]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/clock_tree_depth_$mode.rpt"}]
set out [open $report w]
puts $out "Clock tree levels of $::env(LAYOUT), $mode $corner, parasitics $parasitics"

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::units }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::units }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc kind_of { master } {
  switch -regexp -- $master {
    {^sg13g2_(buf|clkbuf|dlygate)} { return buffer }
    {^sg13g2_(inv|clkinv)} { return inverter }
    {^sg13g2_mux} { return mux }
    {lgcp} { return gate }
    default { return other }
  }
}

# Behind an odd number of inverters the edge that the sinks see arrives as a fall, so a tree pin takes the
# earlier of its rise and fall arrivals, which is the one launched by the clock's rising edge.
proc late_arrival { iterm {edges rise} } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_max_$edge]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      lappend values $value
    }
  }
  if { ![llength $values] } {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Tree walk
# Every tree cell and sink pin gets its level (tree cells above it, from the clock port) and its parent cell.
# A clock gate's own CLK pin is a tree pin, not a sink, and macro clock pins count as sinks.
proc walk_tree { port_name } {
  global tree sinks
  set tree [dict create]
  set sinks {}
  set port [$::block findBTerm $port_name]
  set front [list [list [$port getNet] 0 "" [list 0 0]]]
  while { [llength $front] } {
    lassign [lindex $front 0] net level parent parent_place
    set front [lrange $front 1 end]
    set loads [net_loads $net]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [kind_of $master]
      if { $kind eq "other" || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK") } {
        lappend sinks [list $iterm $level $parent]
        continue
      }
      if { $kind eq "mux" && [[$iterm getMTerm] getName] eq "S" } {
        continue
      }
      set name [$inst getName]
      if { [dict exists $tree $name] } {
        continue
      }
      set place [centre_of $inst]
      set hop [expr { $parent eq "" ? 0.0 : [distance $place $parent_place] }]
      set output ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isOutputSignal] && [$candidate getNet] ne "NULL" } {
          set output $candidate
        }
      }
      set driven [expr { $output eq "" ? "NULL" : [$output getNet] }]
      set fanout [expr { $driven eq "NULL" ? 0 : [llength [net_loads $driven]] }]
      set span [expr { $driven eq "NULL" ? 0.0 : [net_span $driven] }]
      dict set tree $name [dict create level [expr { $level + 1 }] parent $parent master $master kind $kind \
        input $iterm net $driven fanout $fanout hop $hop span $span place $place \
        arrival [late_arrival $iterm {rise fall}]]
      if { $driven ne "NULL" } {
        lappend front [list $driven [expr { $level + 1 }] $name $place]
      }
    }
  }
}

proc path_to { cell } {
  set path {}
  while { $cell ne "" } {
    set path [linsert $path 0 $cell]
    set cell [dict get $::tree $cell parent]
  }
  return $path
}

proc print_path { title iterm parent } {
  set sink_arrival [late_arrival $iterm]
  puts $::out [format "%s %s/%s at %.3f ns" $title [[$iterm getInst] getName] [[$iterm getMTerm] getName] $sink_arrival]
  puts $::out [format "  %-5s %-20s %7s %7s %7s %7s  %s" level master fanout hop_um span_um in_ns cell]
  set previous ""
  foreach cell [path_to $parent] {
    set entry [dict get $::tree $cell]
    puts $::out [format "  %-5d %-20s %7d %7.0f %7.0f %7.3f  %s" [dict get $entry level] [dict get $entry master] \
      [dict get $entry fanout] [dict get $entry hop] [dict get $entry span] [dict get $entry arrival] $cell]
  }
  set place [centre_of [$iterm getInst]]
  puts $::out [format "  %-5s %-20s %7s %7.0f %7s %7.3f  %s" sink [[[$iterm getInst] getMaster] getName] "" \
    [distance $place [dict get $::tree $parent place]] "" $sink_arrival [[$iterm getInst] getName]]
}

set clocks [expr { $mode eq "shift" ? {scan_clk} : {core_clk adc_clk hclk} }]
foreach clock $clocks {
  walk_tree $clock

  # Sinks and arrivals
  set latest ""
  set earliest ""
  set sink_levels [dict create]
  set unit_levels [dict create]
  foreach sink $sinks {
    lassign $sink iterm level parent
    dict incr sink_levels $level
    set arrival [late_arrival $iterm]
    if { $arrival eq "" } {
      continue
    }
    regexp {^([^.]+)} [[$iterm getInst] getName] -> unit
    dict lappend unit_levels $unit [list $level $arrival]
    if { $latest eq "" || $arrival > [lindex $latest 0] } {
      set latest [list $arrival $iterm $parent]
    }
    if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival $iterm $parent]
    }
  }
  set counts [dict create buffer 0 inverter 0 mux 0 gate 0]
  dict for { cell entry } $tree {
    dict incr counts [dict get $entry kind]
  }
  puts $out "\n== $clock: [llength $sinks] sinks, [dict size $tree] tree cells ([dict get $counts buffer] buffers,\
    [dict get $counts inverter] inverters, [dict get $counts mux] muxes, [dict get $counts gate] clock gates)"

  # Levels
  puts $out [format "%-5s %6s %6s %6s %6s %7s %7s %7s %8s %8s" level buffers gates muxes sinks fanout hop_um span_um stage_ns in_ns]
  set levels [lsort -integer -unique [concat [lmap entry [dict values $tree] {dict get $entry level}] [dict keys $sink_levels]]]
  foreach level $levels {
    set buffers 0
    set gates 0
    set muxes 0
    set fanout_sum 0
    set hop_sum 0.0
    set span_sum 0.0
    set stage_sum 0.0
    set stage_count 0
    set arrival_sum 0.0
    set arrival_count 0
    dict for { cell entry } $tree {
      if { [dict get $entry level] != $level } continue
      switch [dict get $entry kind] {
        gate { incr gates }
        mux { incr muxes }
        default { incr buffers }
      }
      incr fanout_sum [dict get $entry fanout]
      set hop_sum [expr { $hop_sum + [dict get $entry hop] }]
      set span_sum [expr { $span_sum + [dict get $entry span] }]
      set arrival [dict get $entry arrival]
      if { $arrival ne "" } {
        set arrival_sum [expr { $arrival_sum + $arrival }]
        incr arrival_count
        set parent [dict get $entry parent]
        if { $parent ne "" && [dict get $tree $parent arrival] ne "" } {
          set stage_sum [expr { $stage_sum + $arrival - [dict get $tree $parent arrival] }]
          incr stage_count
        }
      }
    }
    set cells [expr { $buffers + $gates + $muxes }]
    set sink_count [expr { [dict exists $sink_levels $level] ? [dict get $sink_levels $level] : 0 }]
    puts $out [format "%-5d %6d %6d %6d %6d %7s %7s %7s %8s %8s" $level $buffers $gates $muxes $sink_count \
      [expr { $cells ? [format %.2f [expr { double($fanout_sum) / $cells }]] : "" }] \
      [expr { $cells ? [format %.0f [expr { $hop_sum / $cells }]] : "" }] \
      [expr { $cells ? [format %.0f [expr { $span_sum / $cells }]] : "" }] \
      [expr { $stage_count ? [format %.3f [expr { $stage_sum / $stage_count }]] : "" }] \
      [expr { $arrival_count ? [format %.3f [expr { $arrival_sum / $arrival_count }]] : "" }]]
  }
  puts $out "(level: tree cells from the clock port; sinks at a level hang on a cell of that level;\
    stage: arrival at a cell's input less its parent's, cell and wire)"

  # Units
  puts $out [format "\n%-28s %6s %9s %9s %9s" unit sinks levels mean_ns latest_ns]
  foreach unit [lsort [dict keys $unit_levels]] {
    set entries [dict get $unit_levels $unit]
    set level_list [lmap entry $entries {lindex $entry 0}]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$level_list]
    set high [tcl::mathfunc::max {*}$level_list]
    puts $out [format "%-28s %6d %9s %9.3f %9.3f" $unit [llength $entries] \
      [expr { $low == $high ? $low : "$low-$high" }] \
      [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] }] \
      [tcl::mathfunc::max {*}$arrivals]]
  }

  puts $out ""
  print_path "latest sink" [lindex $latest 1] [lindex $latest 2]
  print_path "earliest sink" [lindex $earliest 1] [lindex $earliest 2]
  puts $out "(hop: distance from the parent cell, span: the driven net's bounding box, half perimeter)"

  # Spare taps
  # The tree hook ties the spare flops off after the tree is built and lists the leaf each one left.
  if { ![info exists ::env(SPARE_TAPS)] || ![file exists $::env(SPARE_TAPS)] } continue
  set channel [open $::env(SPARE_TAPS)]
  set lines [split [read $channel] "\n"]
  close $channel
  set leaf_cells [dict create]
  dict for { cell entry } $tree {
    if { [dict get $entry net] ne "NULL" } {
      dict set leaf_cells [[dict get $entry net] getName] $cell
    }
  }
  set header 0
  foreach line $lines {
    if { ![regexp {^(spare_\S+)\s+(\S+)} $line -> flop leaf] || ![dict exists $leaf_cells $leaf] } continue
    if { !$header } {
      puts $out [format "\n%-22s %-42s %5s %6s %7s %8s %8s  %s" spare_flop leaf level loads dist_um in_ns leaf_ns branch]
      set header 1
    }
    set cell [dict get $leaf_cells $leaf]
    set entry [dict get $tree $cell]
    set flop [$block findInst $flop]
    set leaf_arrivals [lmap iterm [net_loads [dict get $entry net]] {late_arrival $iterm}]
    set leaf_arrivals [lsearch -all -inline -not $leaf_arrivals ""]
    set branch [lindex [lsearch -all -inline -regexp [path_to $cell] {^u_\w+_(gate|mux)\.u_cell$}] end]
    puts $out [format "%-22s %-42s %5d %6d %7.0f %8.3f %8s  %s" [$flop getName] $leaf [expr { [dict get $entry level] + 1 }] \
      [dict get $entry fanout] [distance [centre_of $flop] [dict get $entry place]] [dict get $entry arrival] \
      [expr { [llength $leaf_arrivals] ? [format %.3f [tcl::mathfunc::max {*}$leaf_arrivals]] : "" }] $branch]
  }
  if { $header } {
    puts $out "(level: the flop's level on its leaf, dist: flop to the leaf cell, in: arrival at the leaf cell,\
      leaf: latest arrival at the leaf's present loads)"
  }
}
close $out
puts "wrote $report"
