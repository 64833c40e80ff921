# Metal-only ECO: the spare cell connections of a mapping table on the base final layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_views/lef/$macro.lef
}
read_def $::env(BASE_DEF)

set block [ord::get_db_block]

# The layout keeps the DEF's escapes in bus names, the table writes them plain.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

# Rows of the table
set rows {}
set table [open $::env(MAP) r]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lappend rows [lrange $fields 0 3]
}
close $table
puts "rows: [llength $rows]"

# Pins move one by one. A pin that is not on the net that the table gives for the base stops the stage.
set changed [dict create]
foreach row $rows {
  lassign $row inst_name pin_name old_name new_name
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $inst_name/$pin_name"
  }
  set old_net [$iterm getNet]
  if {$old_name eq "-"} {
    if {$old_net ne "NULL"} {
      error "$inst_name/$pin_name is on [$old_net getName], the table says unconnected"
    }
  } else {
    if {$old_net eq "NULL" || [$old_net getName] ne [[find_object Net $old_name] getName]} {
      error "$inst_name/$pin_name is not on $old_name"
    }
    dict set changed [$old_net getName] 1
    $iterm disconnect
  }
  if {$new_name ne "-"} {
    set new_net [find_object Net $new_name]
    if {$new_net eq "NULL"} {
      set new_net [odb::dbNet_create $block $new_name]
      $new_net setSigType SIGNAL
    }
    $iterm connect $new_net
    dict set changed [$new_net getName] 1
  }
}

# Every net whose pins changed loses its wiring, to be routed again
set changed_list [lsort [dict keys $changed]]
foreach net_name $changed_list {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}

set out [open $::env(CHANGED_NETS) w]
foreach net_name $changed_list {
  puts $out $net_name
}
close $out
puts "changed nets: [llength $changed_list]"

write_def $::env(PATCHED_DEF)
