# Timing repair against the built trees

set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

# A clock with only a few registers can be left without a tree, its registers driven straight from a port,
# a clock mux or a clock gate. Such a net gets a root buffer. The clock gates themselves count as no registers,
# since both root gates hang on the mux output by design.
source $::env(FLOW_DIR)/util.tcl
set block [ord::get_db_block]

# Spare flops leave their clock taps
# Each spare flop was a sink of its branch while the tree was built. Tied low now, it leaves a leaf with a free
# load, which an ECO can join again by metal. Its reset pin stays on its reset net. The tree builder can put a
# cluster's flops on a leaf whose pins lie beyond the tap reach, so the taps are then chosen as for a tree built
# without them, and such a cluster gets a leaf of its own.
if { ![info exists ::env(SPARE_FLOP_SINKS)] || $::env(SPARE_FLOP_SINKS) } {
  set tapped 0
  foreach inst [$block getInsts] {
    if { ![string match "spare_*_flop_*" [$inst getName]] } {
      continue
    }
    regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> prefix
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if { $net eq "NULL" || [string match "${prefix}_tie_*" [$net getName]] } {
      utl::error FLW 980 "Spare flop [$inst getName] has no clock tap."
    }
    $iterm disconnect
    set tie NULL
    for { set index 0 } { [set candidate [$block findNet ${prefix}_tie_$index]] ne "NULL" } { incr index } {
      if { [llength [$candidate getITerms]] < 9 } {
        set tie $candidate
        break
      }
    }
    if { $tie eq "NULL" } {
      utl::error FLW 981 "No tie net of $prefix has room for the clock of [$inst getName]."
    }
    $tie setDoNotTouch 0
    $iterm connect $tie
    $tie setDoNotTouch 1
    incr tapped
  }
  utl::info FLW 982 "$tapped spare flops tied off their clock taps."
}
source $::env(FLOW_DIR)/spare_taps.tcl
foreach net [$block getNets] {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  if { [string match "*dbITerm*" $driver]
    && ![regexp {^sg13g2_(mux2|s?lgcp)_} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential]
      && ![string match "sg13g2_*lgcp*" [$master getName]] } {
      set name [$net getName]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name ${name}_root -net_name ${name}_tree
      utl::info FLW 925 "Clock net $name drove registers directly; a root buffer now drives them."
      break
    }
  }
}

# The long part's clock trunks at full strength
if { [info exists ::env(CLOCK_TRUNK_PORTS)] } {
  source $::env(FLOW_DIR)/clock_trunk.tcl
}

# Slack before repair
estimate_parasitics -placement
report_tns
report_wns

# SRAM clock pins
# The tree builder leaves each SRAM clock pin about 0.25 ns ahead of its registers once routed. A pin that
# leads by more than its bound at some corner gets a buffer of its own, kept from the repairs that follow.
source $::env(FLOW_DIR)/sram_clocks.tcl
foreach entry [sram_clock_bounds] {
  lassign $entry pin lead bound
  if { $lead > $bound } {
    set name [regsub -all {[./]} [get_full_name $pin] _]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name ${name}_delay \
      -net_name ${name}_delayed]
    set_dont_touch $buffer
  }
}
estimate_parasitics -placement

# State RAM clock pins ahead of their read-data flops
# The state read leaves about 0.2 ns at 7.5 ns. Setup takes the RAM pin's late arrival against the flop's early
# one, and the 5% derates of the constraints put the early arrival at 0.95/1.05 of the late one, 0.2 to 0.22 ns
# below it on these trees. Both arrivals are read late here, since this session holds both corners and an early
# arrival would be the fast corner's, so the flop's early arrival is taken as that share of its late one. A state
# RAM pin that does not lead its earliest read-data flop by 0.08 ns so measured, which left the reads +0.36 ns
# at global route, takes its clock from the input of its leaf buffer, one level up, and goes back if that lead
# is over its bound.
set ::state_clock_lead 0.08
set ::early_share [expr { 0.95 / 1.05 }]

proc read_flop_lag { clock_pin } {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      foreach flop_clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
        lappend arrivals [get_property $flop_clock arrival_max_rise]
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 948 "[get_full_name $clock_pin] drives no read-data flops."
  }
  return [expr { [get_property $clock_pin arrival_max_rise] - $::early_share * [tcl::mathfunc::min {*}$arrivals] }]
}

# A state wrapper of the long part holds two banks, each with its own read-data flops.
foreach bank [get_cells -quiet {u_state_lo.u_macro u_state_lo.u_macro_upper u_state_hi.u_macro u_state_hi.u_macro_upper}] {
  set wrapper [get_full_name $bank]
  set clock_pin [get_pins -of_objects $bank -filter "is_register_clock == 1"]
  set lag [read_flop_lag $clock_pin]
  if { $lag <= -$::state_clock_lead } {
    utl::info FLW 949 [format "%s clock pin %.3f ns ahead of its earliest read-data flop" $wrapper [expr { -$lag }]]
    continue
  }
  set iterm [$block findITerm [get_full_name $clock_pin]]
  set leaf_net [$iterm getNet]
  set leaf_driver [net_driver $leaf_net]
  if { ![string match "*dbITerm*" $leaf_driver] } {
    utl::error FLW 952 "The clock of $wrapper comes from no cell."
  }
  set upper_net ""
  foreach input [[$leaf_driver getInst] getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
      set upper_net [$input getNet]
    }
  }
  # The kit allows eight loads a net, and both banks of a long-part wrapper can climb onto the same net.
  set upper_loads 0
  foreach load [$upper_net getITerms] {
    if { [$load isInputSignal] } {
      incr upper_loads
    }
  }
  if { $upper_loads >= 8 } {
    utl::info FLW 954 [format "%s clock pin %+.3f ns after its earliest read-data flop stays on its leaf: %s has %d loads" \
      $wrapper $lag [$upper_net getName] $upper_loads]
    continue
  }
  $iterm disconnect
  $iterm connect $upper_net
  estimate_parasitics -placement
  set lead ""
  foreach entry [sram_clock_bounds] {
    if { [get_full_name [lindex $entry 0]] eq [get_full_name $clock_pin] } {
      lassign $entry pin lead bound
    }
  }
  if { $lead eq "" } {
    utl::error FLW 953 "No bound for the clock pin of $wrapper."
  }
  if { $lead > $bound } {
    $iterm disconnect
    $iterm connect $leaf_net
    estimate_parasitics -placement
    utl::info FLW 951 [format "%s clock pin %+.3f ns after its earliest read-data flop stays on its leaf: lead %.3f ns over its bound %.3f ns one level up" \
      $wrapper $lag $lead $bound]
  } else {
    utl::info FLW 951 [format "%s clock pin %+.3f ns after its earliest read-data flop now hangs on %s, %.3f ns ahead of it" \
      $wrapper $lag [$upper_net getName] [expr { -[read_flop_lag $clock_pin] }]]
  }
}
report_sram_clocks

# Timing repair
repair_timing_helper
buffer_bare_inputs
source $::env(FLOW_DIR)/spare_resets.tcl
detailed_placement
check_placement -verbose

# Slack after repair
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_sram_clocks
