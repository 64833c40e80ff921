# Scratch session for the metal-only ECO: the changed nets are routed on Metal1 to Metal4 while every other
# net, held as a special net by eco/hold_nets.py, stays as it is. Only the changed nets' wiring is kept.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_views/lef/$macro.lef
}
read_def $::env(SCRATCH_DEF)

# Metal5 and above keep their masks, so the new wires stay below it.
set_routing_layers -signal Metal1-Metal4
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal4 0.15
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# Antenna check of the changed nets, whose wires are new. The held nets' widened clock wires are obstacles
# only, so they are not judged here. The count of violating nets goes to a file of its own.
set antenna_nets 0
set names [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the scratch DEF"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr antenna_nets [check_antennas -net [$net getName] -report_file $::env(REPORT_DIR)/antenna_[regsub -all {[^A-Za-z0-9_]} $name _].rpt]
}
close $names
set count [open $::env(REPORT_DIR)/antenna_count.txt w]
puts $count $antenna_nets
close $count

write_def $::env(ROUTED_DEF)
