# Queries shared by the layout hooks

# The one macro whose instance name starts with the given wrapper
proc find_macro { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one macro in $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

# Every instance whose name lies below one of the given wrappers or units
proc find_unit_insts { units } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if { [string match "${unit}\[./\]*" $name] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc um { value } {
  return [ord::microns_to_dbu $value]
}

proc dbu_to_um { value } {
  return [ord::dbu_to_microns $value]
}

# Driver of a net: an instance terminal, a port, or NULL
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

# Clock domain of a register: the wrapper of the clock mux at its root, or the port if none
# The walk passes buffers, inverters and clock gates, which is all that stands on a clock before the tree is built.
proc clock_domain { inst } {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" } {
    return ""
  }
  set net [$clock_pin getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match "sg13g2_mux2*" $master] } {
      return [lindex [split [$cell getName] "./"] 0]
    }
    if { [string match "sg13g2_*lgcp*" $master] } {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 904 "No clock root found for [$inst getName]."
}

# Scan flops of the kit
proc is_scan_flop { inst } {
  return [string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]
}

# A buffer on every data input port that timing repair left driving logic directly
# Sign-off asks for a buffer or pad between each switching port and its logic.
proc buffer_bare_inputs { } {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { ![regexp {^sg13g2_(buf_|dlygate|antennanp)} $master] } {
        incr logic
      }
    }
    if { $logic == 0 } {
      continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name input_$name -net_name ${name}_buffered
    incr count
  }
  utl::info FLW 905 "Buffered $count input ports that drove logic directly."
}
