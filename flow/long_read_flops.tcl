# Read-data flops of the long part's state banks at their pins, after the rows are cut
# The flop strips of the state banks run through rows that pass under the trace RAMs, which are twice as high. A
# row that holds a placed cell is not cut, and the supply rails then ran across two trace RAMs in each row, so
# the flops are placed only once the rows are cut around the macros.

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]

proc macro_box { wrapper } {
  return [lmap value [wrapper_box $wrapper] { dbu_to_um $value }]
}

# Read-data flops at their pins
# Each flop is set beside its own pin, in the two rows nearest its bank, in pin order, and held (FIRM) until
# the regions are released. The flops of a bank stay within the bank's own span of the strip.
proc place_read_flops { wrapper box } {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  lassign [macro_box $wrapper] macro_x0 macro_y0 macro_x1 macro_y1
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [dbu_to_um [$row_box yMin]] >= $y0 - 1e-3 && [dbu_to_um [$row_box yMax]] <= $y1 + 1e-3
      && [dbu_to_um [$row_box xMin]] <= $x0 && [dbu_to_um [$row_box xMax]] >= $x1 } {
      lappend rows [list [expr { abs([dbu_to_um [$row_box yMin]] - ($macro_y0 + $macro_y1) / 2.0) }] $row]
    }
  }
  set rows [lmap entry [lsort -real -index 0 $rows] { lindex $entry 1 }]
  if { [llength $rows] < 2 } {
    utl::error FLW 936 "The flop strip of $wrapper holds [llength $rows] full rows."
  }

  set read_flops [read_data_flops $wrapper]
  set flops_of [dict create]
  foreach macro [find_macros $wrapper] {
    set bank_box [$macro getBBox]
    set span [list [expr { max($x0, [dbu_to_um [$bank_box xMin]]) }] [expr { min($x1, [dbu_to_um [$bank_box xMax]]) }]]
    foreach pin [$macro getITerms] {
      if { ![$pin isOutputSignal] || [$pin getNet] eq "NULL" } {
        continue
      }
      set pin_box [$pin getBBox]
      set pin_x [dbu_to_um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
      foreach load [[$pin getNet] getITerms] {
        set name [[$load getInst] getName]
        if { [$load isInputSignal] && [dict exists $read_flops $name] } {
          dict lappend flops_of [$macro getName] [list $pin_x [$load getInst] {*}$span]
        }
      }
    }
  }

  dict for { bank flops } $flops_of {
    set flops [lsort -real -index 0 $flops]
    lassign [lindex $flops 0] - - span_x0 span_x1
    set near {}
    set far {}
    foreach { first second } $flops {
      lappend near $first
      if { $second ne "" } {
        lappend far $second
      }
    }
    foreach row [lrange $rows 0 1] share [list $near $far] {
      set site_width [dbu_to_um [[$row getSite] getWidth]]
      set origin [dbu_to_um [lindex [$row getOrigin] 0]]
      set placed {}
      set cursor $span_x0
      foreach entry $share {
        lassign $entry pin_x flop
        set width [dbu_to_um [[$flop getMaster] getWidth]]
        set x [expr { max($cursor, min($pin_x - $width / 2.0, $span_x1 - $width)) }]
        set x [expr { $origin + ceil(($x - $origin) / $site_width - 1e-6) * $site_width }]
        lappend placed [list $x $width $flop]
        set cursor [expr { $x + $width }]
      }
      # Flops pushed past the end move back from the right.
      set limit $span_x1
      for { set index [expr { [llength $placed] - 1 }] } { $index >= 0 } { incr index -1 } {
        lassign [lindex $placed $index] x width flop
        if { $x + $width > $limit } {
          set x [expr { $origin + floor(($limit - $width - $origin) / $site_width + 1e-6) * $site_width }]
        }
        set limit $x
        $flop setOrient [$row getOrient]
        $flop setLocation [um $x] [lindex [$row getOrigin] 1]
        $flop setPlacementStatus FIRM
      }
    }
  }
}

foreach wrapper {u_state_lo u_state_hi} {
  set region [$block findRegion ${wrapper}_flops]
  if { $region eq "NULL" } {
    utl::error FLW 989 "No region ${wrapper}_flops for the read-data flops."
  }
  set box [lindex [$region getBoundaries] 0]
  place_read_flops $wrapper [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { dbu_to_um $value }]
}
