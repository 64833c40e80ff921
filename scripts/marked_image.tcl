# Picture of a layout with spare cells, used spares and ECO nets highlighted

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if { [info exists ::env(SRAM_MACROS)] } {
  set macros $::env(SRAM_MACROS)
}
foreach macro $macros {
  read_lef $sram_views/lef/$macro.lef
}
read_def $::env(DEF)

proc names_from { variable } {
  set names {}
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    set file [open $::env($variable)]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if { $line ne "" && ![string match "#*" $line] } {
        lappend names $line
      }
    }
    close $file
  }
  return $names
}

set block [ord::get_db_block]
set pattern spare_*
if { [info exists ::env(MARK_PATTERN)] && $::env(MARK_PATTERN) ne "" } {
  set pattern $::env(MARK_PATTERN)
}

# Highlight groups have fixed colours: 2 is cyan, 4 red and 1 yellow.
set free_group 2
set used_group 4
set net_group 1

# Used spares
set used [dict create]
foreach name [names_from USED_LIST] {
  if { [$block findInst $name] eq "NULL" } {
    error "USED_LIST names $name, which is no instance of [$block getName]"
  }
  dict set used $name 1
  gui::highlight_inst $name $used_group
}

# Free spares
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match $pattern $name] && ![dict exists $used $name] } {
    gui::highlight_inst $name $free_group
    incr free
  }
}

# ECO nets
set nets [names_from NET_LIST]
foreach name $nets {
  if { [$block findNet $name] eq "NULL" } {
    error "NET_LIST names $name, which is no net of [$block getName]"
  }
  gui::highlight_net $name $net_group
}

puts "Marked $free instances matching $pattern, [dict size $used] used and [llength $nets] nets"

# Cell outlines only, so that the highlights stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The view has no size of its own until the window has been shown once, so the area is always given.
set area [ord::get_die_area]
if { [info exists ::env(AREA)] && $::env(AREA) ne "" } {
  set area $::env(AREA)
}
save_image -area $area -width 1100 $::env(IMAGE)
