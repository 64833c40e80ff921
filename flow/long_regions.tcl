# Placement regions of the long part, drawn around the placed SRAMs
# The units and rules are those of the 512-bin part (regions.tcl). What differs: the channel between the trace
# rows holds the ADC column, the channelizer and the four bands as full columns, since the replica block stands
# east of u_trace_1; the bus region sits above the block; fusion takes a column between the read cones, which
# leaves unfenced rows beside the replica block for the clock root; and each state wrapper's read regions run
# along the pin rows of both its banks.

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macro_box { wrapper } {
  return [lmap value [wrapper_box $wrapper] { dbu_to_um $value }]
}

lassign [macro_box u_trace_0] trace0_x0 trace0_y0 trace0_x1 trace0_y1
lassign [macro_box u_trace_1] trace1_x0 trace1_y0 trace1_x1 trace1_y1
lassign [macro_box u_trace_2] trace2_x0 trace2_y0 trace2_x1 trace2_y1
lassign [macro_box u_state_lo] state_lo_x0 state_lo_y0 state_lo_x1 state_lo_y1
lassign [macro_box u_state_hi] state_hi_x0 state_hi_y0 state_hi_x1 state_hi_y1
lassign [macro_box u_replica_0] replica0_x0 replica0_y0 replica0_x1 replica0_y1
lassign [macro_box u_replica_3] replica3_x0 replica3_y0 replica3_x1 replica3_y1

# Channel between the trace rows, and the replica block with its halo
set channel_y0 [expr { $trace2_y1 + $halo_y }]
set channel_y1 [expr { $trace0_y0 - $halo_y }]
set block_x0 [expr { $replica0_x0 - $halo_x }]
set block_x1 [expr { $replica3_x1 + $halo_x }]
set block_y0 [expr { $replica3_y0 - $halo_y }]
set block_y1 [expr { $replica0_y1 + $halo_y }]
set middle_y [expr { ($channel_y0 + $channel_y1) / 2.0 }]

set stream_width 80.0

# Members of each unit, by name and by the vote of their neighbours, as in the 512-bin part
set unit_names {u_adc_capture u_adc_fifo u_chan u_corr_0 u_corr_1 u_corr_2 u_corr_3 u_replica_0 u_replica_1
  u_replica_2 u_replica_3 u_trace_0 u_trace_1 u_trace_2 u_trace_3 u_fuse u_state_lo u_state_hi u_out_stream
  u_ahb_regs}
array set ::unit_of {}
foreach unit $unit_names {
  foreach inst [find_unit_insts $unit] {
    if { ![[$inst getMaster] isBlock] } {
      set ::unit_of([$inst getName]) $unit
    }
  }
}
for { set pass 0 } { $pass < 6 } { incr pass } {
  set joined {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists ::unit_of($name)] || [string match "u_*" $name] } {
      continue
    }
    array unset votes
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if { [info exists ::unit_of($other_name)] } {
          incr votes($::unit_of($other_name))
          incr total
        }
      }
    }
    set best ""
    set best_votes 0
    foreach { unit count } [array get votes] {
      if { $count > $best_votes } {
        set best $unit
        set best_votes $count
      }
    }
    if { $best ne "" && $best_votes >= 0.6 * $total } {
      lappend joined $name $best
    }
  }
  if { [llength $joined] == 0 } {
    break
  }
  array set ::unit_of $joined
}

# The adc_clk reset synchronizers join the ADC column. Left free they stood 450 um east of it, beyond the reach
# of every adc_clk spare cluster, and their core reset comes from the clock root either way.
foreach inst [find_unit_insts {u_adc_rst_sync u_adc_hb_rst_sync}] {
  set ::unit_of([$inst getName]) u_adc_fifo
}

# State read cones of both banks of each wrapper, with the bank select behind the read-data flops
foreach wrapper {u_state_lo u_state_hi} {
  set cone [read_data_cone $wrapper u_fuse]
  foreach kind {logic registers feeders} {
    foreach inst [dict get $cone $kind] {
      set ::unit_of([$inst getName]) ${wrapper}_read
    }
  }
  foreach inst [dict get $cone flops] {
    set ::unit_of([$inst getName]) ${wrapper}_flops
  }

  # The wrapper's own registers that drive the cone, such as the bank select behind the read-data registers,
  # stand in the cone's region too. Left with fusion, the select stood 350 um from its 64 multiplexers.
  set selects 0
  foreach inst [dict get $cone logic] {
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
        continue
      }
      set driver [net_driver [$input getNet]]
      while { [string match "*dbITerm*" $driver] && [is_repeater [$driver getInst]] } {
        set driver [net_driver [[repeater_input [$driver getInst]] getNet]]
      }
      if { [string match "*dbITerm*" $driver] } {
        set source [$driver getInst]
        set name [$source getName]
        if { [[$source getMaster] isSequential] && [string match "${wrapper}.*" $name]
          && $::unit_of($name) eq $wrapper } {
          set ::unit_of($name) ${wrapper}_read
          incr selects
        }
      }
    }
  }
  foreach macro [find_macros $wrapper] {
    foreach pin [$macro getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
  utl::info FLW 934 [format "%s read cone: %d read-data flops, %d logic cells, %d registers, %d stage 3 registers, %d of its own" \
    $wrapper [llength [dict get $cone flops]] [llength [dict get $cone logic]] \
    [llength [dict get $cone registers]] [llength [dict get $cone feeders]] $selects]
}

proc unit_members { units } {
  set members {}
  foreach { name unit } [array get ::unit_of] {
    if { $unit in $units } {
      lappend members [[ord::get_db_block] findInst $name]
    }
  }
  return $members
}

proc unit_area { units } {
  set area 0.0
  foreach inst [unit_members $units] {
    set master [$inst getMaster]
    set area [expr { $area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
  }
  return $area
}

# West columns
# The ADC column and the channelizer fill to 57% over the channel height, and the bands share the rest of the
# channel up to the east edge of u_trace_1: bands 0 and 1 above its middle, bands 2 and 3 below, each split
# in proportion to their cells.
set fill 0.57
set channel_height [expr { $channel_y1 - $channel_y0 }]
set adc_x1 [expr { $core_x0 + max(40.0, [unit_area {u_adc_capture u_adc_fifo}] / $fill / $channel_height) }]
set chan_x1 [expr { $adc_x1 + [unit_area u_chan] / $fill / $channel_height }]

proc band_split { west_units east_units x0 x1 } {
  set west_area [unit_area $west_units]
  set east_area [unit_area $east_units]
  set split [expr { $x0 + ($x1 - $x0) * $west_area / ($west_area + $east_area) }]
  return [expr { min(max($split, $x0 + 50.0), $x1 - 50.0) }]
}
set upper_split [band_split {u_corr_0 u_replica_0 u_trace_0} {u_corr_1 u_replica_1 u_trace_1} $chan_x1 $trace1_x1]
set lower_split [band_split {u_corr_2 u_replica_2 u_trace_2} {u_corr_3 u_replica_3 u_trace_3} $chan_x1 $trace1_x1]

# Fusion between the state rows, the bus under the north gap, the stream at the east pins
set fuse_y0 [expr { $state_hi_y1 + $halo_y }]
set fuse_y1 [expr { $state_lo_y0 - $halo_y }]
set stream_x0 [expr { $core_x1 - $stream_width }]

# Output pin row of a wrapper, over all of its banks
proc pin_row { wrapper } {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach macro [find_macros $wrapper] {
    foreach pin [$macro getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        set box [$pin getBBox]
        set x0 [expr { min($x0, [$box xMin]) }]
        set y0 [expr { min($y0, [$box yMin]) }]
        set x1 [expr { max($x1, [$box xMax]) }]
        set y1 [expr { max($y1, [$box yMax]) }]
      }
    }
  }
  return [lmap value [list $x0 $y0 $x1 $y1] { dbu_to_um $value }]
}

# State read regions: the read-data flops along the pin rows of both banks, past the halo, and behind them the
# cone, filled to 53% as in the 512-bin part. The cone is one bank wide and centred on the pair: spread over both
# pin rows, 1,490 um, its products ran in a strip 80 um deep and zigzagged along it, and placement read -3.76 ns.
set read_fill 0.53
set row_height [dbu_to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set read_boxes [dict create]
set yielded 0.0
foreach wrapper {u_state_lo u_state_hi} {
  lassign [pin_row $wrapper] pin_x0 pin_y0 pin_x1 pin_y1
  lassign [macro_box $wrapper] macro_x0 macro_y0 macro_x1 macro_y1
  set x0 [expr { max($pin_x0, $trace1_x1) }]
  set x1 [expr { min($pin_x1, $stream_x0) }]
  set rows [expr { max(2, ceil([unit_area ${wrapper}_flops] / $fill / ($x1 - $x0) / $row_height)) }]
  if { $pin_y0 - $macro_y0 < $macro_y1 - $pin_y1 } {
    set edge [expr { $macro_y0 - $halo_y }]
    set flop_depth [expr { $edge - ($core_y0 + (floor(($edge - $core_y0) / $row_height) - $rows) * $row_height) }]
  } else {
    set edge [expr { $macro_y1 + $halo_y }]
    set flop_depth [expr { $core_y0 + (ceil(($edge - $core_y0) / $row_height) + $rows) * $row_height - $edge }]
  }
  set bank_width [dbu_to_um [[[lindex [find_macros $wrapper] 0] getMaster] getWidth]]
  set cone_x0 [expr { max($x0, ($pin_x0 + $pin_x1 - $bank_width) / 2.0) }]
  set cone_x1 [expr { min($x1, ($pin_x0 + $pin_x1 + $bank_width) / 2.0) }]
  set depth [expr { $flop_depth + [unit_area ${wrapper}_read] / $read_fill / ($cone_x1 - $cone_x0) }]
  if { $depth > ($fuse_y1 - $fuse_y0) / 3.0 } {
    utl::error FLW 935 [format "The read region of %s needs %.0f um beside its pins." $wrapper $depth]
  }
  if { $pin_y0 - $macro_y0 < $macro_y1 - $pin_y1 } {
    dict set read_boxes ${wrapper}_flops [list $x0 [expr { $edge - $flop_depth }] $x1 $edge]
    dict set read_boxes ${wrapper}_read [list $cone_x0 [expr { $edge - $depth }] $cone_x1 [expr { $edge - $flop_depth }]]
  } else {
    dict set read_boxes ${wrapper}_flops [list $x0 $edge $x1 [expr { $edge + $flop_depth }]]
    dict set read_boxes ${wrapper}_read [list $cone_x0 [expr { $edge + $flop_depth }] $cone_x1 [expr { $edge + $depth }]]
  }
}
# The bus region stands on the replica block's halo and is as wide as its cells need at 50%, with the part of
# it under the pins of u_state_lo given to the read region.
set bus_fill 0.50
set bus_y0 $block_y1
set bus_need [expr { [unit_area u_ahb_regs] / $bus_fill }]
set bus_x1 [expr { $trace1_x1 + $bus_need / ($fuse_y1 - $bus_y0) }]
for { set pass 0 } { $pass < 10 } { incr pass } {
  set yielded 0.0
  foreach name {u_state_lo_flops u_state_lo_read} {
    lassign [dict get $read_boxes $name] x0 y0 x1 y1
    set width [expr { min($x1, $bus_x1) - max($x0, $trace1_x1) }]
    set height [expr { min($y1, $fuse_y1) - max($y0, $bus_y0) }]
    if { $width > 0 && $height > 0 } {
      set yielded [expr { $yielded + $width * $height }]
    }
  }
  set bus_x1 [expr { $trace1_x1 + ($bus_need + $yielded) / ($fuse_y1 - $bus_y0) }]
}

# Parts of the boxes that lie outside every cut
proc boxes_outside { boxes cuts } {
  foreach cut $cuts {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set pieces {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0 } {
        lappend pieces $box
        continue
      }
      set middle_y0 [expr { max($y0, $cut_y0) }]
      set middle_y1 [expr { min($y1, $cut_y1) }]
      if { $cut_y1 < $y1 } {
        lappend pieces [list $x0 $cut_y1 $x1 $y1]
      }
      if { $cut_y0 > $y0 } {
        lappend pieces [list $x0 $y0 $x1 $cut_y0]
      }
      if { $cut_x0 > $x0 } {
        lappend pieces [list $x0 $middle_y0 $cut_x0 $middle_y1]
      }
      if { $cut_x1 < $x1 } {
        lappend pieces [list $cut_x1 $middle_y0 $x1 $middle_y1]
      }
    }
    set boxes $pieces
  }
  return $boxes
}

set replica_block [list $block_x0 $block_y0 $block_x1 $block_y1]
set regions [dict create]
dict set regions {u_adc_capture u_adc_fifo} [list [list $core_x0 $channel_y0 $adc_x1 $channel_y1]]
dict set regions u_chan [list [list $adc_x1 $channel_y0 $chan_x1 $channel_y1]]
dict set regions {u_corr_0 u_replica_0 u_trace_0} [list [list $chan_x1 $middle_y $upper_split $channel_y1]]
dict set regions {u_corr_1 u_replica_1 u_trace_1} [list [list $upper_split $middle_y $trace1_x1 $channel_y1]]
dict set regions {u_corr_2 u_replica_2 u_trace_2} [list [list $chan_x1 $channel_y0 $lower_split $middle_y]]
dict set regions {u_corr_3 u_replica_3 u_trace_3} [list [list $lower_split $channel_y0 $trace1_x1 $middle_y]]
set bus_box [list $trace1_x1 $bus_y0 $bus_x1 $fuse_y1]
# Fusion stands in a column between the two read cones, centred on them and as wide as its cells need at 32%.
# Spread over the whole east, 1.05 mm2 at 10%, its loop ran 800 um between stages and placement read -1.98 ns.
# At the 512-bin part's 38% the column was half a cone wide, and the wires up into the u_state_lo cone left
# one gcell edge a track over at global route.
set fuse_fill 0.32
lassign [dict get $read_boxes u_state_lo_read] cone_x0 - cone_x1 -
set fuse_centre [expr { ($cone_x0 + $cone_x1) / 2.0 }]
set fuse_height [expr { $fuse_y1 - $fuse_y0 }]
foreach box [dict values $read_boxes] {
  lassign $box x0 y0 x1 y1
  if { $x0 < $fuse_centre && $x1 > $fuse_centre } {
    set fuse_height [expr { $fuse_height - ($y1 - $y0) }]
  }
}
set fuse_width [expr { [unit_area {u_fuse u_state_lo u_state_hi}] / $fuse_fill / $fuse_height }]
set fuse_x0 [expr { max($bus_x1, $fuse_centre - $fuse_width / 2.0) }]
set fuse_x1 [expr { min($stream_x0, $fuse_x0 + $fuse_width) }]
dict set regions {u_fuse u_state_lo u_state_hi} [boxes_outside \
  [list [list $fuse_x0 $fuse_y0 $fuse_x1 $fuse_y1]] [concat [dict values $read_boxes] [list $bus_box $replica_block]]]
dict for { name box } $read_boxes {
  dict set regions $name [list $box]
}
dict set regions u_out_stream [list [list $stream_x0 $fuse_y0 $core_x1 $fuse_y1]]
dict set regions u_ahb_regs [boxes_outside [list $bus_box \
  [list [expr { $trace1_x1 + $halo_x }] $fuse_y1 [expr { $state_lo_x0 - $halo_x }] $core_y1]] [dict values $read_boxes]]

# Placement blockages, for the room that each region really offers
set blocked {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { dbu_to_um $value }]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set height [expr { min($ay1, $by1) - max($ay0, $by0) }]
  return [expr { $width > 0 && $height > 0 ? $width * $height : 0.0 }]
}

dict for { units boxes } $regions {
  set name [join $units _]
  set insts [unit_members $units]
  if { [llength $insts] == 0 } {
    utl::error FLW 930 "Region $name finds no instances."
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set room [expr { $room + ($x1 - $x0) * ($y1 - $y0) }]
    foreach other $blocked {
      set room [expr { $room - [overlap $box $other] }]
    }
  }
  set group [odb::dbGroup_create $region $name]

  set cell_area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr { $cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
  }

  set region_fill [expr { $room > 0 ? $cell_area / $room : 1.0 }]
  utl::info FLW 931 [format "Region %-28s %5d cells, %8.0f um2 in %8.0f um2 (%2.0f%%)" \
    $name [llength $insts] $cell_area $room [expr { 100.0 * $region_fill }]]
  if { $region_fill > 0.8 } {
    utl::error FLW 932 "Region $name is too small for its cells."
  }
}
