# Nueces-CSC long-fiber part (1,024 bins) sign-off configuration at the specification's clocks
include = ["signoff/nueces_csc_long.limits.toml", "signoff/nueces_csc_long.common.toml"]
design = "design_long.json"

[files]
synth = "build/long/synth/nueces_csc_long.v"
def = "build/long/final/nueces_csc_long.def"
gds = "build/long/final/nueces_csc_long.gds"

# Modes, with the clock periods that the constraints read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_NS = "8.333", ADC_CLK_PERIOD_NS = "31.25", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_NS = "8.333", ADC_CLK_PERIOD_NS = "31.25", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }
