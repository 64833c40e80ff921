# State RAM read data at global route: no cell between a DOUT pin and its flop, and the read cone beside the pins

source $::env(FLOW_DIR)/util.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(READ_CHECK_DB)

set failed 0
# A state wrapper of the long part holds two banks in one row.
foreach wrapper {u_state_lo u_state_hi} {
  set pins 0
  foreach macro [find_macros $wrapper] {
    foreach pin [$macro getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        incr pins
        set row_y [[$pin getBBox] yMin]
      }
    }
  }

  # Cells between pin and flop, and the wire
  set flops [read_data_flops $wrapper]
  set between 0
  set longest 0.0
  set reached [dict create]
  dict for { name entry } $flops {
    lassign $entry flop mterm depth macro
    dict set reached "[$macro getName] [$mterm getName]" 1
    if { $depth > 0 } {
      incr between
      utl::warn FLW 961 "$depth cells stand between [$macro getName] [$mterm getName] and $name."
    }
    set pin_box [[$macro findITerm [$mterm getName]] getBBox]
    lassign [$flop getLocation] x y
    set distance [dbu_to_um [expr { abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) }]]
    set longest [expr { max($longest, $distance) }]
  }
  set missing [expr { $pins - [dict size $reached] }]

  # Distance of the cone's cells from the pin row, at the median and the 90th percentile
  set cone [read_data_cone $wrapper u_fuse]
  set distances {}
  foreach kind {logic registers feeders} {
    foreach inst [dict get $cone $kind] {
      lappend distances [dbu_to_um [expr { abs([lindex [$inst getLocation] 1] - $row_y) }]]
    }
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  set median [expr { $count ? [lindex $distances [expr { $count / 2 }]] : 0.0 }]
  set tail [expr { $count ? [lindex $distances [expr { int(0.9 * $count) }]] : 0.0 }]

  utl::info FLW 960 [format "%s: %d of %d output pins load a flop, %d flops behind a cell, farthest flop %.0f um from its pin; %d cone cells, %.0f um (median) and %.0f um (90%%) from the pin row" \
    $wrapper [dict size $reached] $pins $between $longest $count $median $tail]
  if { $between > 0 || $missing > 0 || [dict size $flops] == 0 } {
    set failed 1
  }
}

if { $failed } {
  utl::error FLW 962 "State read data check FAIL: a read-data net carries a cell or reaches no flop."
}
utl::info FLW 963 "State read data check PASS."
