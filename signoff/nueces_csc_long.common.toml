# Nueces-CSC long-fiber part: its macros and its own crossing, with the ports, crossings and scan of every part
include = "signoff/nueces_csc.interface.toml"

# Twelve SRAMs: four replica, four trace and four state banks
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Revision 0x03
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_core.core_up_q"]
reason = "the core's out-of-reset flag, set by the first core_clk edge after the synchronized core reset releases, from core_clk into hclk"
