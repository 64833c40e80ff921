# gatesyn script: one part of Nueces-CSC at the slow corner
# Usage: gatesyn tools/synth.tcl FILE_LIST SDC NETLIST REPORT_DIR
# The part comes from the environment (tools.mk): SYNTH_TOP, SYNTH_DEFINES, SYNTH_MACROS, SYNTH_THREADS.

lassign $argv file_list sdc_file netlist report_dir

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP nueces_csc]
set defines [setting SYNTH_DEFINES {}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros [setting SYNTH_MACROS {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}]

# The netlist is the same at any thread count.
set_thread_count [setting SYNTH_THREADS 8]

# Libraries, cells first since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire estimate falls back to the library's wire load model.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_views/lef/$macro.lef
}

# Cells the layout platform bars
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Sign-off pairs registers by name with the RTL, so no register may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Flat netlist whose instance names start with the unit
# The datapath units keep their borders, so that their logic cells carry the unit's name for the placement regions.
# The constraints name registers of the other units by their flat names, so those are flattened.
set_keep_hierarchy chan corr fuse out_stream sram_replica sram_trace sram_state
set_flatten_separator .

# Placement runs without timing, so the buffer trees built here stay.
set_layout_estimate -figures {hand_over 0}

# Sources
set list_dir [file dirname [file join [pwd] $file_list]]
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*$|#.*$} $line {}]]
  if { $line eq "" } {
    continue
  }
  # Paths count from the list's folder, else from the repository root
  if { [regexp {^\+incdir\+(.+)$} $line -> dir] } {
    lappend includes [expr { [file isdirectory [file join $list_dir $dir]] ? [file join $list_dir $dir] : $dir }]
    continue
  }
  lappend sources [expr { [file exists [file join $list_dir $line]] ? [file join $list_dir $line] : $line }]
}
close $handle

set rtl_args [list -top $top]
foreach dir $includes {
  lappend rtl_args -include $dir
}
foreach define $defines {
  lappend rtl_args -define $define
}
read_rtl {*}$rtl_args {*}$sources

# Clock muxes and gates stay as instantiated
# The free-running gate has its enable tied on, which synthesis would otherwise fold away.
foreach wrapper {u_core_clk_mux u_core_root_gate u_core_free_gate u_adc_clk_mux u_hclk_mux} {
  set_dont_touch [get_cells $wrapper]
}

# Revision tie cells and their nets stay as instantiated, so that a metal change can move each bit.
set_dont_touch [get_cells {u_ahb_regs.u_revision.g_bit[*].u_high u_ahb_regs.u_revision.g_bit[*].u_low}]
set_dont_touch [get_nets {u_ahb_regs.u_revision.g_bit[*].high u_ahb_regs.u_revision.g_bit[*].low}]

read_sdc -read_dir /opt/signoff $sdc_file

# Inner stages beside the netlist, as hints for eqcheck
# They leave the netlist byte for byte as it was. Old stages go first, so that none of another run is left.
set stages_dir [file join [file dirname $netlist] stages]
file delete -force $stages_dir
synthesize -stages $stages_dir

file mkdir $report_dir
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate > $report_dir/estimate.txt
report_memories > $report_dir/memories.txt
write_register_record -flat $report_dir/registers.tsv
write_netlist -flat -paths $netlist
