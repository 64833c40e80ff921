# Placement regions for the units, drawn around the placed SRAMs
# The placer holds every region as a fence, so the boxes do not overlap. They guide global placement and
# are released before repair (release_regions.tcl).

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macro_box { wrapper } {
  set box [[find_macro $wrapper] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { dbu_to_um $value }]
}

lassign [macro_box u_trace_0] trace0_x0 trace0_y0 trace0_x1 trace0_y1
lassign [macro_box u_trace_1] trace1_x0 trace1_y0 trace1_x1 trace1_y1
lassign [macro_box u_trace_2] trace2_x0 trace2_y0 trace2_x1 trace2_y1
lassign [macro_box u_state_lo] state_lo_x0 state_lo_y0 state_lo_x1 state_lo_y1
lassign [macro_box u_state_hi] state_hi_x0 state_hi_y0 state_hi_x1 state_hi_y1
lassign [macro_box u_replica_0] replica0_x0 replica0_y0 replica0_x1 replica0_y1
lassign [macro_box u_replica_3] replica3_x0 replica3_y0 replica3_x1 replica3_y1

# Channel between the rows, and the replica block with its halo
set channel_y0 [expr { $trace2_y1 + $halo_y }]
set channel_y1 [expr { $trace0_y0 - $halo_y }]
set block_x0 [expr { $replica0_x0 - $halo_x }]
set block_x1 [expr { $replica3_x1 + $halo_x }]
set block_y0 [expr { $replica3_y0 - $halo_y }]
set block_y1 [expr { $replica0_y1 + $halo_y }]

set stream_width 80.0
set bus_width 450.0

# Members of each unit
# Units that synthesis flattened name only their registers, so their unnamed logic cells join the unit that most
# of their neighbours belong to. Wide nets (clocks, resets, enables) are left out of the vote, and the clock
# control and reset cells stay free for the clock root.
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

# West columns for the ADC side and the channelizer, sized from their cells at 57% over the channel height
# At 70% the channelizer's west edge and the bus region overflowed global route by a track or two, while the
# band regions stood at 47%. At 55% the channelizer with its gated history no longer fits west of the
# replica block.
set fill 0.57
set channel_height [expr { $channel_y1 - $channel_y0 }]
set adc_x1 [expr { $core_x0 + max(40.0, [unit_area {u_adc_capture u_adc_fifo}] / $fill / $channel_height) }]
set chan_x1 [expr { $adc_x1 + [unit_area u_chan] / $fill / $channel_height }]
if { $chan_x1 > $block_x0 - 20.0 } {
  utl::error FLW 933 [format "The channelizer column ends at %.0f um, on the replica block." $chan_x1]
}

# Bands above and below the replica block, the western ones with a piece beside it
# The split between two bands moves from the seam so that each gets room in proportion to its cells.
# The column east of the block is left to the cells of no unit, such as the clock root and the port buffers.
set middle_y [expr { ($block_y0 + $block_y1) / 2.0 }]
proc band_split { west_units east_units strip_height west_side east_side } {
  upvar chan_x1 x0 trace1_x1 x1
  set west_area [unit_area $west_units]
  set east_area [unit_area $east_units]
  set room [expr { ($x1 - $x0) * $strip_height + $west_side + $east_side }]
  set west_room [expr { $room * $west_area / ($west_area + $east_area) }]
  set split [expr { $x0 + ($west_room - $west_side) / $strip_height }]
  return [expr { min(max($split, $x0 + 50.0), $x1 - 50.0) }]
}
set west_side [expr { ($block_x0 - $chan_x1) * ($block_y1 - $middle_y) }]
set upper_split [band_split {u_corr_0 u_replica_0 u_trace_0} {u_corr_1 u_replica_1 u_trace_1} \
  [expr { $channel_y1 - $block_y1 }] $west_side 0.0]
set lower_split [band_split {u_corr_2 u_replica_2 u_trace_2} {u_corr_3 u_replica_3 u_trace_3} \
  [expr { $block_y0 - $channel_y0 }] $west_side 0.0]

# Fusion between the state RAMs, the bus under the north gap, the stream at the east pins
set bus_x1 [expr { $trace1_x1 + $bus_width }]
set bus_y0 [expr { $state_lo_y0 - $halo_y - max(120.0, [unit_area u_ahb_regs] / $fill / $bus_width) }]
set fuse_y0 [expr { $state_hi_y1 + $halo_y }]
set fuse_y1 [expr { $state_lo_y0 - $halo_y }]
set stream_x0 [expr { $core_x1 - $stream_width }]

set regions [dict create]
dict set regions {u_adc_capture u_adc_fifo} [list [list $core_x0 $channel_y0 $adc_x1 $channel_y1]]
dict set regions u_chan [list [list $adc_x1 $channel_y0 $chan_x1 $channel_y1]]
dict set regions {u_corr_0 u_replica_0 u_trace_0} [list \
  [list $chan_x1 $block_y1 $upper_split $channel_y1] \
  [list $chan_x1 $middle_y $block_x0 $block_y1]]
dict set regions {u_corr_1 u_replica_1 u_trace_1} [list [list $upper_split $block_y1 $trace1_x1 $channel_y1]]
dict set regions {u_corr_2 u_replica_2 u_trace_2} [list \
  [list $chan_x1 $channel_y0 $lower_split $block_y0] \
  [list $chan_x1 $block_y0 $block_x0 $middle_y]]
dict set regions {u_corr_3 u_replica_3 u_trace_3} [list [list $lower_split $channel_y0 $trace1_x1 $block_y0]]
dict set regions {u_fuse u_state_lo u_state_hi} [list \
  [list $trace1_x1 $fuse_y0 $stream_x0 $bus_y0] \
  [list $bus_x1 $bus_y0 $stream_x0 $fuse_y1]]
dict set regions u_out_stream [list [list $stream_x0 $fuse_y0 $core_x1 $fuse_y1]]
dict set regions u_ahb_regs [list \
  [list $trace1_x1 $bus_y0 $bus_x1 $fuse_y1] \
  [list [expr { $trace1_x1 + $halo_x }] $fuse_y1 [expr { $state_lo_x0 - $halo_x }] $core_y1]]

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

  set fill [expr { $room > 0 ? $cell_area / $room : 1.0 }]
  utl::info FLW 931 [format "Region %-28s %5d cells, %8.0f um2 in %8.0f um2 (%2.0f%%)" \
    $name [llength $insts] $cell_area $room [expr { 100.0 * $fill }]]
  if { $fill > 0.8 } {
    utl::error FLW 932 "Region $name is too small for its cells."
  }
}
