# Nueces-CSC long-fiber part: its macros, with the ports, crossings and scan of every part
include = "signoff/nueces_csc.interface.toml"

# Twelve SRAMs: four replica, four trace and four state banks
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
