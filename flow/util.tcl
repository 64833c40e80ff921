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

# Every macro of a wrapper, west to east: the state wrappers of the long part hold two banks
proc find_macros { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]] } {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 907 "No macro in $wrapper."
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Box around every macro of a wrapper, in database units
proc wrapper_box { wrapper } {
  set boxes [lmap inst [find_macros $wrapper] { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  return [list $x0 $y0 $x1 $y1]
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

# Spare cells for metal-only ECOs. Their flops are scan flops of the kit but join no chain and, once the clock
# tree is built, no clock, so they are never walked to a clock root.
proc is_spare { inst } {
  return [string match "spare_*" [$inst getName]]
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

# Buffers and inverters of the kit, which pass a signal on unchanged
proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc repeater_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net, counted through the buffers that drive them
proc tree_fanout { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        incr count [tree_fanout [$output getNet]]
      }
    }
  }
  return $count
}

# Registers that the outputs of a wrapper's macros load, each with the pin, the number of cells between pin and
# register, and the macro
proc read_data_flops { wrapper } {
  set flops [dict create]
  foreach pin [concat {*}[lmap macro [find_macros $wrapper] { $macro getITerms }]] {
    if { ![$pin isOutputSignal] || [$pin getNet] eq "NULL" } {
      continue
    }
    set front [list [list [$pin getNet] 0]]
    while { [llength $front] } {
      set front [lassign $front entry]
      lassign $entry net depth
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        if { [[$inst getMaster] isSequential] } {
          dict set flops [$inst getName] [list $inst [$pin getMTerm] $depth [$pin getInst]]
        } elseif { [is_repeater $inst] && $depth < 8 } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend front [list [$output getNet] [expr { $depth + 1 }]]
            }
          }
        }
      }
    }
  }
  return $flops
}

# Cone of a wrapper's read data in one unit: the read-data registers, the logic between them and the first
# registers of the unit, those registers, and the unit's registers that feed the same logic with words from
# another RAM's read-data registers
# Logic that reaches no register of the unit (bus answers, write-back into the wrappers) is left out. So are
# control nets, which are not followed: those that fan out through buffers to more than 16 loads, and flags
# formed from 32 read-data bits or more that reach more than four loads, such as the zero flag of a word
# that selects another register's input. Synthesis splits such a flag into copies of five to seven loads at
# 8.333 ns and buffers it to 20 at 7.5 ns.
proc read_data_cone { wrapper unit } {
  set flops [lmap entry [dict values [read_data_flops $wrapper]] { lindex $entry 0 }]
  set support [read_data_support $flops]
  set logic [dict create]
  set registers [dict create]
  set front {}
  foreach flop $flops {
    foreach output [$flop getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend front [list [$output getNet] ""]
      }
    }
  }

  # Forward, with the cells that feed each logic cell
  array set feeds {}
  while { [llength $front] } {
    set front [lassign $front entry]
    lassign $entry net from
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { $from ne "" } {
      set fanout [tree_fanout $net]
      if { $fanout > 16 || ($fanout > 4 && [dict get $support [$net getName]] >= 32) } {
        continue
      }
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        if { [string match "${unit}\[./\]*" $name] && [$load getSigType] eq "SIGNAL" } {
          dict set registers $name $inst
          lappend feeds($name) $from
        }
        continue
      }
      lappend feeds($name) $from
      if { [dict exists $logic $name] } {
        continue
      }
      dict set logic $name $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend front [list [$output getNet] $name]
        }
      }
    }
  }

  # Backward from the unit's registers, so that only logic that reaches one stays
  set kept [dict create]
  set back [dict keys $registers]
  while { [llength $back] } {
    set back [lassign $back name]
    foreach from [lsort -unique $feeds($name)] {
      if { $from ne "" && ![dict exists $kept $from] } {
        dict set kept $from [dict get $logic $from]
        lappend back $from
      }
    }
  }

  # Registers of the unit that feed the kept logic with another RAM's read data
  set feeders [dict create]
  foreach inst [dict values $kept] {
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
        continue
      }
      set driver [net_driver [$input getNet]]
      while { [string match "*dbITerm*" $driver] && [is_repeater [$driver getInst]] } {
        set driver [net_driver [[repeater_input [$driver getInst]] getNet]]
      }
      if { ![string match "*dbITerm*" $driver] } {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if { [[$source getMaster] isSequential] && [string match "${unit}\[./\]*" $name]
        && ![dict exists $registers $name] && [fed_by_read_data $source] } {
        dict set feeders $name $source
      }
    }
  }

  return [dict create flops $flops logic [dict values $kept] registers [dict values $registers] \
    feeders [dict values $feeders]]
}

# Number of the given registers that each net of their combinational fan-out depends on
proc read_data_support { flops } {
  set masks [dict create]
  set front {}
  set bit 0
  foreach flop $flops {
    foreach output [$flop getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        dict set masks [[$output getNet] getName] [expr { 1 << $bit }]
        lappend front [$output getNet]
      }
    }
    incr bit
  }

  # Cells in the order reached, then masks relaxed over them until none changes
  set cells [dict create]
  while { [llength $front] } {
    set front [lassign $front net]
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if { ![$load isInputSignal] || [$master isBlock] || [$master isSequential]
        || [dict exists $cells [$inst getName]] } {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend front [$output getNet]
        }
      }
    }
  }
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [dict values $cells] {
      set mask 0
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $masks [[$input getNet] getName]] } {
          set mask [expr { $mask | [dict get $masks [[$input getNet] getName]] }]
        }
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set name [[$output getNet] getName]
          if { ![dict exists $masks $name] || [dict get $masks $name] != $mask } {
            dict set masks $name $mask
            set changed 1
          }
        }
      }
    }
  }

  set counts [dict create]
  dict for { name mask } $masks {
    dict set counts $name [string length [string map {0 {}} [format %llb $mask]]]
  }
  return $counts
}

# Whether a register's data input comes, within a few levels of logic, from a RAM's read-data register
proc fed_by_read_data { register } {
  if { [info exists ::read_data_registers] == 0 } {
    set ::read_data_registers [dict create]
    foreach macro [[ord::get_db_block] getInsts] {
      if { ![[$macro getMaster] isBlock] } {
        continue
      }
      foreach pin [$macro getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          foreach load [[$pin getNet] getITerms] {
            if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
              dict set ::read_data_registers [[$load getInst] getName] 1
            }
          }
        }
      }
    }
  }
  set front {}
  foreach input [$register getITerms] {
    if { [$input isInputSignal] && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL" } {
      lappend front [list [$input getNet] 0]
    }
  }
  set seen [dict create]
  while { [llength $front] } {
    set front [lassign $front entry]
    lassign $entry net depth
    set driver [net_driver $net]
    if { ![string match "*dbITerm*" $driver] } {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    if { [[$inst getMaster] isSequential] } {
      if { [dict exists $::read_data_registers $name] } {
        return 1
      }
      continue
    }
    if { $depth >= 12 } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend front [list [$input getNet] [expr { $depth + 1 }]]
      }
    }
  }
  return 0
}
