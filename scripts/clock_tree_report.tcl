# Clock tree insertion delay, skew and clock-path slew, per mode and corner

source [file join [file dirname [info script]] layout_session.tcl]

set skew_limit 0.6
# A macro clock pin may lead, but the latest sink of its clock stays within the skew limit less the margin that
# the flow keeps for it.
set margin [expr {[info exists ::env(SRAM_CLOCK_MARGIN_NS)] ? $::env(SRAM_CLOCK_MARGIN_NS) : 0.1}]
set gap_limit [expr {$skew_limit - $margin}]
array set insertion_limit {core_clk 3.0 adc_clk 2.7 hclk 2.7 scan_clk 2.7}
set tap_fanout 8
# Taps lie within a tap's distance of their cluster, the layout's setting.
set channel [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $channel]
close $channel
if { ![regexp -line {^export SPARE_TAP_UM *= *([0-9.]+)} $settings -> tap_reach] } {
  error "no SPARE_TAP_UM in flow/config.mk"
}

# Used spares of an ECO, from the list that USED_SPARES names (instance, then its function)
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)]} {
  set channel [open $::env(USED_SPARES)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(spare_\S+)\s*(.*)$} $line -> name function]} {
      dict set used_spares $name [string trim $function]
    }
  }
  close $channel
}
proc is_free_spare {name} {
  expr {[string match "spare_*" $name] && ![dict exists $::used_spares $name]}
}

# Every mode and corner, each in its own session
if {![info exists ::env(REPORT_MODE)]} {
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/reports/clock_tree.rpt"}]
  lassign [run_sessions [info script] {func shift} {slow typ fast} $report.d] sections missing

  set over [regexp -all -line {^over } [join $sections ""]]
  set verdict [expr {$over == 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
  set channel [open $report w]
  puts $channel "Clock trees of $::env(LAYOUT)"
  puts $channel "Skew over every sink of a clock, from the mean of early and late arrival, at most $skew_limit ns."
  puts $channel "Insertion delay, the latest late arrival at a sink, at most [array get insertion_limit] ns."
  puts $channel "Macro clock pins lead the mean sink by at most their bound, which keeps the latest sink within $gap_limit ns."
  puts $channel "Every spare cluster has a tap on each clock branch of its domain, a net of fewer than $tap_fanout loads with a"
  puts $channel "pin within $tap_reach um of the cluster's centre (the ungated core branch only where one of its sinks lies"
  if {[info exists ::env(USED_SPARES)]} {
    puts $channel "that near), and every spare flop's reset pin on a reset net whose tree clears flops of its domain."
    puts $channel "The [dict size $used_spares] used spares of $::env(USED_SPARES) are functional cells: a used flop is a sink of"
    puts $channel "its branch and must hang on a clock tap of its domain, and no other spare flop may be clocked.\n"
  } else {
    puts $channel "that near), and every spare flop's reset pin on a reset net whose tree clears flops of its domain.\n"
  }
  puts -nonewline $channel [join $sections ""]
  foreach scene $missing {
    puts $channel "missing $scene"
  }
  puts $channel "\nclock trees $verdict: $over over a limit, [llength $missing] of 6 sections missing"
  close $channel
  puts "clock trees $verdict: $over over a limit, [llength $missing] of 6 sections missing; see $report"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# One mode at one corner
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set parasitics [load_layout $mode $corner]
set out [open $::env(REPORT_SECTION) w]
puts $out "== $mode $corner, parasitics $parasitics"

# Clock-path slew limits, as the SDC sets them
set constraints [file rootname $::env(REPORT_SECTION)].sdc
write_sdc -no_timestamp $constraints
set channel [open $constraints]
set written [read $channel]
close $channel
array set slew_limit {}
foreach {line limit names} [regexp -all -inline -line {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\]\}]*)\}?\]} $written] {
  foreach name $names {
    set slew_limit($name) $limit
  }
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Every pin from the clock's source to its sinks, through buffers, muxes and clock gates
proc tree_pins {clock registers} {
  set pins {}
  set front {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net in {"" NULL}} {
      set net [get_nets [get_full_name $source]]
    }
    lappend front $net
  }
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $pins $name]} continue
      dict set pins $name $load
      set cell [get_cells -of_objects $load]
      if {[dict exists $registers [get_full_name $cell]]} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        dict set pins [get_full_name $output] $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend front $next
        }
      }
    }
  }
  return [dict values $pins]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists insertion_limit($name)]} {
    puts $out "over  $name has no insertion limit in this script"
    continue
  }

  # Sinks: register and memory clock pins
  set sinks [all_registers -clock $name -clock_pins]
  set unclocked {}
  set latest -1e9
  set lowest 1e9
  set highest -1e9
  foreach sink $sinks {
    set late [get_property $sink arrival_max_rise]
    set early [get_property $sink arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      lappend unclocked [get_full_name $sink]
      continue
    }
    set middle [expr {($late + $early) / 2}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $sink]
    }
    if {$middle < $lowest} {
      set lowest $middle
      set lowest_pin [get_full_name $sink]
    }
    if {$middle > $highest} {
      set highest $middle
      set highest_pin [get_full_name $sink]
    }
  }
  if {![llength $sinks] || [llength $unclocked] == [llength $sinks]} {
    puts $out "over  $name reaches no sink"
    continue
  }
  if {[llength $unclocked]} {
    puts $out "over  $name does not reach [llength $unclocked] sinks, such as [lindex $unclocked 0]"
  }

  # Macro clock pins against the latest sink, in late arrivals
  set late_sum 0.0
  set late_count 0
  foreach sink $sinks {
    set late [get_property $sink arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      set late_sum [expr {$late_sum + $late}]
      incr late_count
    }
  }
  set mean [expr {$late_sum / $late_count}]
  foreach sink $sinks {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $sink]]
    if {![[$cell getMaster] isBlock]} continue
    set late [get_property $sink arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    set lead [expr {$mean - $late}]
    set bound [expr {$lead + $gap_limit - ($latest - $late)}]
    set status [expr {$lead > $bound ? "over" : "ok  "}]
    puts $out [format "%s  %-8s macro %s lead %+.3f ns, bound %+.3f ns, latest sink %.3f ns later" \
      $status $name [get_full_name $sink] $lead $bound [expr {$latest - $late}]]
  }

  set skew [expr {$highest - $lowest}]
  set status [expr {$latest > $insertion_limit($name) ? "over" : "ok  "}]
  puts $out [format "%s  %-8s insertion %.3f ns (limit %.1f) at %s, %d sinks" $status $name $latest $insertion_limit($name) $latest_pin [llength $sinks]]
  set status [expr {$skew > $skew_limit ? "over" : "ok  "}]
  puts $out [format "%s  %-8s skew %.3f ns (limit %.1f) from %s to %s" $status $name $skew $skew_limit $lowest_pin $highest_pin]

  # Slew at every pin of the tree, where the SDC limits it
  if {![info exists slew_limit($name)]} {
    puts $out [format "note  %-8s the SDC sets no clock-path slew limit" $name]
    continue
  }
  set worst 0
  set worst_pin ""
  set count 0
  set over_count 0
  foreach pin [tree_pins $clock $registers] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    incr count
    if {$slew > $slew_limit($name)} {
      incr over_count
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set status [expr {$over_count || !$count ? "over" : "ok  "}]
  puts $out [format "%s  %-8s slew %.3f ns (limit %.3f) at %s, %d of %d tree pins over" $status $name $worst $slew_limit($name) $worst_pin $over_count $count]
}

# Spare clusters and the taps beside them
# A tap is a net of a clock branch or of a domain's reset with fewer than eight loads, so that an ECO can hang
# a spare flop on it without a new buffer.
set block [ord::get_db_block]

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$::block getDbUnitsPerMicron] }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$::block getDbUnitsPerMicron] }]]
}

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
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc net_source { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clusters by name, with their domain and the centre of their cells' bounding box
set cluster_box [dict create]
set cluster_domain [dict create]
set cluster_flops [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_(core|adc|hclk)_[0-9][0-9])_} [$inst getName] -> cluster domain] } {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [dict exists $cluster_box $cluster] } {
    lassign [dict get $cluster_box $cluster] x0 y0 x1 y1
    set bounds [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  }
  dict set cluster_box $cluster $bounds
  dict set cluster_domain $cluster $domain
  if { [string match "*_flop_*" [$inst getName]] } {
    dict lappend cluster_flops $cluster $inst
  }
}
set units [$block getDbUnitsPerMicron]
set cluster_centre [dict create]
dict for { cluster bounds } $cluster_box {
  lassign $bounds x0 y0 x1 y1
  dict set cluster_centre $cluster [list [expr { ($x0 + $x1) / 2.0 / $units }] [expr { ($y0 + $y1) / 2.0 / $units }]]
}

# Clock branches: the root cell whose output starts each, and its domain
set branches {
  core_gated u_core_root_gate.u_cell core
  core_free u_core_free_gate.u_cell core
  adc u_adc_clk_mux.u_cell adc
  hclk u_hclk_mux.u_cell hclk
}
set branch_names {}
set branch_nets [dict create]
set branch_sinks [dict create]
set flop_domain [dict create]
foreach { branch root domain } $branches {
  lappend branch_names $branch
  dict set branch_nets $branch {}
  dict set branch_sinks $branch {}
  set root_inst [$block findInst $root]
  set front {}
  if { $root_inst ne "NULL" } {
    foreach iterm [$root_inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend front [$iterm getNet]
      }
    }
  }
  if { ![llength $front] } {
    puts $out "over  spare taps: no root $root for the $branch branch"
    continue
  }
  # Nets behind a leaf clock gate carry that gate's enable, so they serve no spare flop as a tap.
  set front [lmap net $front { list $net 0 }]
  set seen [dict create]
  while { [llength $front] } {
    set front [lassign $front entry]
    lassign $entry net behind_gate
    if { [dict exists $seen [$net getName]] } continue
    dict set seen [$net getName] 1
    if { !$behind_gate } {
      dict lappend branch_nets $branch $net
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } continue
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [[$load getMTerm] getName]
      set follow [expr { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]
        || ([regexp {^sg13g2_s?lgcp} [$master getName]] && $pin eq "CLK") }]
      if { $follow } {
        set gate [regexp {^sg13g2_s?lgcp} [$master getName]]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend front [list [$output getNet] [expr { $behind_gate || $gate }]]
          }
        }
      } elseif { [$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]] } {
        dict lappend branch_sinks $branch $load
        if { ![is_free_spare [$inst getName]] } {
          dict set flop_domain [$inst getName] $domain
        }
      }
    }
  }
}

# Reset trees: from every functional flop's RESET_B up through buffers to the net that starts the tree, then down
# again, so that a buffer left with no load still counts as its parent's
set reset_roots [dict create]
set reset_up [dict create]
foreach inst [$block getInsts] {
  if { [is_free_spare [$inst getName]] } continue
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" || [$reset getNet] eq "NULL" } continue
  set net [$reset getNet]
  while { ![dict exists $reset_up [$net getName]] } {
    dict set reset_up [$net getName] 1
    set driver [net_source $net]
    if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]] } {
      dict set reset_roots [$net getName] $net
      break
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" } {
      dict set reset_roots [$net getName] $net
      break
    }
    set net $input
  }
}

# Domains of the reset pins below a net: a domain name, "other" for any other load, "mixed" for several
proc reset_domains { net } {
  global reset_summary reset_children flop_domain
  set name [$net getName]
  if { [info exists reset_summary($name)] } {
    return $reset_summary($name)
  }
  set found {}
  set reset_children($name) {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } continue
    set inst [$load getInst]
    # Spare flops hang on the reset nets of their domain and decide nothing here.
    if { [is_free_spare [$inst getName]] } continue
    if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend reset_children($name) [$output getNet]
          set found [concat $found [reset_domains [$output getNet]]]
        }
      }
    } elseif { [[$load getMTerm] getName] eq "RESET_B" && [dict exists $flop_domain [$inst getName]] } {
      lappend found [dict get $flop_domain [$inst getName]]
    } else {
      lappend found other
    }
  }
  if { [llength [$net getBTerms]] } {
    lappend found other
  }
  set reset_summary($name) [lsort -unique $found]
  return $reset_summary($name)
}

set reset_nets [dict create]
dict for { name root } $reset_roots {
  set front [list [list $root ""]]
  while { [llength $front] } {
    set front [lassign $front entry]
    lassign $entry net inherited
    set domains [reset_domains $net]
    set domain [expr { [llength $domains] == 1 && [lindex $domains 0] ne "other" ? [lindex $domains 0] : "" }]
    if { ![llength $domains] } {
      set domain $inherited
    }
    if { $domain ne "" } {
      dict lappend reset_nets $domain $net
    }
    foreach child $reset_children([$net getName]) {
      lappend front [list $child $domain]
    }
  }
}

# Taps of one set of nets near one point: the count and the nearest, with its distance
# Trunk nets, which drive tree buffers, are left out, since a flop there would lead every sink below it.
proc taps_near { nets x y } {
  global tap_fanout tap_reach
  set count 0
  set best ""
  set best_distance 1e9
  set found {}
  foreach net $nets {
    if { [load_count $net] >= $tap_fanout || [drives_repeater $net] } continue
    set nearest 1e9
    foreach iterm [$net getITerms] {
      # A used spare flop sits in its cluster, so the tap's distance is measured without it.
      if { [dict exists $::used_spares [[$iterm getInst] getName]] } continue
      lassign [centre_of [$iterm getInst]] px py
      set nearest [expr { min($nearest, abs($px - $x) + abs($py - $y)) }]
    }
    if { $nearest > $tap_reach } continue
    incr count
    lappend found $net
    if { $nearest < $best_distance } {
      set best_distance $nearest
      set best [$net getName]
    }
  }
  return [list $count $best $best_distance $found]
}

proc reaches_sink { branch x y } {
  global branch_sinks tap_reach
  foreach sink [dict get $branch_sinks $branch] {
    set inst [$sink getInst]
    if { [is_free_spare [$inst getName]] } continue
    lassign [centre_of $inst] sink_x sink_y
    if { abs($sink_x - $x) + abs($sink_y - $y) <= $tap_reach } {
      return 1
    }
  }
  return 0
}

# Taps per cluster, once for the layout, in the first session
set first_session [expr { $mode eq "func" && $corner eq "slow" }]
set branch_taps [dict create]
set cluster_taps [dict create]
if { ![dict size $cluster_centre] } {
  puts $out "over  spare taps: no spare clusters in the layout"
}
foreach cluster [lsort [dict keys $cluster_centre]] {
  lassign [dict get $cluster_centre $cluster] x y
  set domain [dict get $cluster_domain $cluster]
  set parts {}
  set missing 0
  foreach { branch root branch_domain } $branches {
    if { $branch_domain ne $domain } continue
    # The ungated branch stays near the clock root; only clusters within a tap's distance of one of its sinks need a
    # tap on it.
    if { $branch eq "core_free" && ![reaches_sink core_free $x $y] } {
      lappend parts "core_free far from its sinks"
      continue
    }
    lassign [taps_near [dict get $branch_nets $branch] $x $y] count best distance found
    foreach net $found {
      dict set branch_taps $branch [$net getName] $net
      dict lappend cluster_taps $cluster [$net getName]
    }
    lappend parts [expr { $count ? [format "%s %d (nearest %s, %.0f um)" $branch $count $best $distance] : "$branch none" }]
    incr missing [expr { $count == 0 }]
  }
  # Each spare flop keeps its reset pin on a reset net of its domain, so an ECO finds its reset in place.
  # A reset net serves the cluster when the flops that its tree clears include the cluster's domain. The bus reset,
  # for one, also clears the core halves of the handshakes, and logic reads it too.
  set on_reset 0
  set spare_flops 0
  foreach inst [dict get $cluster_flops $cluster] {
    incr spare_flops
    set net [[$inst findITerm RESET_B] getNet]
    while { $net ne "NULL" && (![info exists reset_summary([$net getName])] || ![llength $reset_summary([$net getName])]) } {
      set driver [net_source $net]
      if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]] } {
        set net NULL
        break
      }
      set net NULL
      foreach input [[$driver getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          set net [$input getNet]
        }
      }
    }
    if { $net ne "NULL" && $domain in $reset_summary([$net getName]) } {
      incr on_reset
    }
  }
  lappend parts [format "reset on %d of %d flops" $on_reset $spare_flops]
  incr missing [expr { $on_reset != $spare_flops || $spare_flops == 0 }]
  if { $first_session } {
    puts $out [format "%s  %-13s at (%.1f, %.1f) taps: %s" [expr { $missing ? "over" : "ok  " }] $cluster $x $y [join $parts {, }]]
  }
}

# Arrival at the taps of each branch, and the branch's skew and insertion with a spare flop on its earliest and
# latest tap. A tap's arrival is its loads' clock pins, or its driver's output when it has none.
set sta_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [tree_pins $clock $registers] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && $iterm ne "" } {
      dict set sta_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
    }
  }
}
proc arrival { iterm } {
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if { ![dict exists $::sta_pins $key] } {
    return {}
  }
  set pin [dict get $::sta_pins $key]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 } {
    return {}
  }
  return [list $late $early]
}

foreach branch $branch_names {
  set late_max -1e9
  set middle_min 1e9
  set middle_max -1e9
  set timed 0
  foreach sink [dict get $branch_sinks $branch] {
    if { [is_free_spare [[$sink getInst] getName]] } continue
    set times [arrival $sink]
    if { ![llength $times] } continue
    lassign $times late early
    incr timed
    set late_max [expr { max($late_max, $late) }]
    set middle [expr { ($late + $early) / 2 }]
    set middle_min [expr { min($middle_min, $middle) }]
    set middle_max [expr { max($middle_max, $middle) }]
  }
  if { !$timed } {
    puts $out "over  $branch branch: no timed sink"
    continue
  }
  set taps {}
  if { [dict exists $branch_taps $branch] } {
    dict for { name net } [dict get $branch_taps $branch] {
      set pins {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend pins $iterm
        }
      }
      if { ![llength $pins] } {
        set pins [list [net_source $net]]
      }
      set late -1e9
      set early 1e9
      foreach iterm $pins {
        set times [arrival $iterm]
        if { [llength $times] } {
          set late [expr { max($late, [lindex $times 0]) }]
          set early [expr { min($early, [lindex $times 1]) }]
        }
      }
      if { $late > -1e9 } {
        lappend taps [list $late $early $name]
      }
    }
  }
  set sink_line [format "%d sinks, insertion %.3f ns, skew %.3f ns" $timed $late_max [expr { $middle_max - $middle_min }]]
  if { ![llength $taps] } {
    puts $out [format "note  %-10s %s, no timed tap beside a cluster" $branch $sink_line]
    continue
  }
  set taps [lsort -real -index 0 $taps]
  foreach { label tap } [list earliest [lindex $taps 0] latest [lindex $taps end]] {
    lassign $tap late early name
    set middle [expr { ($late + $early) / 2 }]
    set skew [expr { max($middle_max, $middle) - min($middle_min, $middle) }]
    set insertion [expr { max($late_max, $late) }]
    puts $out [format "note  %-10s %s; %d taps, %s %s at %.3f ns: with a spare flop there skew %.3f ns, insertion %.3f ns" \
      $branch $sink_line [llength $taps] $label $name $late $skew $insertion]
  }
}

# Used spare flops: each on a clock net of its domain's branch and timed there, with the cluster whose tap it took.
# The list and the unlisted clocked spares are checked once, in the first session.
if { [info exists ::env(USED_SPARES)] } {
  set clock_nets [dict create]
  foreach { branch root branch_domain } $branches {
    foreach net [dict get $branch_nets $branch] {
      dict set clock_nets [$net getName] [list $branch $branch_domain]
    }
  }
  if { $first_session } {
    foreach name [lsort [dict keys $used_spares]] {
      if { [$block findInst $name] eq "NULL" } {
        puts $out "over  used  $name is not in the layout"
      }
    }
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      if { ![is_free_spare [$inst getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } continue
      if { [dict exists $clock_nets [[$clock_pin getNet] getName]] } {
        puts $out "over  [$inst getName] is clocked by [[$clock_pin getNet] getName] but is not on the used list"
      }
    }
  }
  foreach name [lsort [dict keys $used_spares]] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst findITerm CLK] eq "NULL" } continue
    regexp {^(spare_(core|adc|hclk)_[0-9][0-9])_} $name -> cluster domain
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set net_name [expr { $net eq "NULL" ? "no net" : [$net getName] }]
    set function [dict get $used_spares $name]
    if { ![dict exists $clock_nets $net_name] || [lindex [dict get $clock_nets $net_name] 1] ne $domain } {
      puts $out "over  used  $name ($function) has its clock pin on $net_name, not on a clock net of $domain"
      continue
    }
    set branch [lindex [dict get $clock_nets $net_name] 0]
    set owner "no cluster"
    dict for { other names } $cluster_taps {
      if { $net_name in $names } {
        set owner $other
        if { $other eq $cluster } break
      }
    }
    set times [arrival $clock_pin]
    if { ![llength $times] } {
      puts $out "over  used  $name ($function) on $branch $net_name is not timed"
      continue
    }
    puts $out [format "ok    used  %s (%s) on %s %s, %d loads, tap of %s, arrival %.3f ns (early %.3f)" \
      $name $function $branch $net_name [load_count $net] $owner {*}$times]
  }
}

puts $out "end $mode $corner"
close $out
