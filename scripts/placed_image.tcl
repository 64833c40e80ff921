# Picture of a layout, without the supply nets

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

save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
