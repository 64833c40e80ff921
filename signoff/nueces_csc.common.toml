# Nueces-CSC sign-off settings shared by the specification's clocks and the 133 MHz grade
include = "signoff/nueces_csc.interface.toml"

# Ten SRAMs: four replica, four trace and two state RAMs
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Release 2.0 power: 80% of release 1.1's 59.22 mW in the same workload, rounded to 0.1 mW, held at both grades
[[goal]]
figure = "power_mw"
max = 47.4
