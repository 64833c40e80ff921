# Shared setup for the layout reports: one fresh session for each mode and corner, as sign-off times them

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set memories {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(SRAM_MACROS)]} {
  set memories $::env(SRAM_MACROS)
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Runs the calling script once for each mode and corner, each in a session of its own, and collects the
# section that each session writes. A section without its closing line counts as missing.
proc run_sessions {script modes corners out_dir} {
  file mkdir $out_dir
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set sections {}
  set missing {}
  foreach mode $modes {
    foreach corner $corners {
      set section [file join $out_dir ${mode}_$corner.txt]
      file delete -force $section
      set ::env(REPORT_MODE) $mode
      set ::env(REPORT_CORNER) $corner
      set ::env(REPORT_SECTION) $section
      if {[catch {exec $openroad -no_init -no_splash -threads 4 -exit $script >& $section.log} message]} {
        puts "session $mode $corner stopped: see $section.log"
      }
      set text ""
      if {[file exists $section]} {
        set channel [open $section]
        set text [read $channel]
        close $channel
      }
      if {![regexp -line "^end $mode $corner\$" $text]} {
        lappend missing "$mode $corner"
      }
      lappend sections $text
    }
  }
  unset ::env(REPORT_MODE) ::env(REPORT_CORNER) ::env(REPORT_SECTION)
  return [list $sections $missing]
}

# Reads the layout at one corner, with the parasitics extracted for that corner, and one mode's constraints.
# Without SPEF_DIR the parasitics are estimated from placement, and the section says so.
proc load_layout {mode corner} {
  global kit platform_dir memories cell_corner memory_corner
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
  }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
  }
  read_def $::env(LAYOUT)

  # The parasitics are read again after the constraints, since set_load is timed wrongly until then.
  if {[info exists ::env(SPEF_DIR)]} {
    set spef $::env(SPEF_DIR)/$cell_corner($corner).spef
    read_spef $spef
    set parasitics "extracted ($spef)"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  if {[info exists ::env(SPEF_DIR)]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  return $parasitics
}
