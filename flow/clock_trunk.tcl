# Clock trunks at full strength
# The tree builder drives a long trunk from a clock pin to the clock mux with small repeaters, about 0.3 ns for
# each 450 um on the long part. Each repeater between the pins of CLOCK_TRUNK_PORTS and the muxes takes the
# largest cell of its kind here, as release 2.1's trunk had.

source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set strong [dict create buf [[ord::get_db] findMaster sg13g2_buf_16] inv [[ord::get_db] findMaster sg13g2_inv_16]]
set resized 0
foreach port $::env(CLOCK_TRUNK_PORTS) {
  set front [list [[$block findBTerm $port] getNet]]
  while { [llength $front] } {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind] } {
        continue
      }
      if { [[$inst getMaster] getName] ne [[dict get $strong $kind] getName] } {
        $inst swapMaster [dict get $strong $kind]
        incr resized
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend front [$output getNet]
        }
      }
    }
  }
}
utl::info FLW 999 "Clock trunks of $::env(CLOCK_TRUNK_PORTS): $resized repeaters at full strength."
