# Nueces-CSC sign-off configuration at the specification's clocks
include = ["signoff/nueces_csc.limits.toml", "signoff/nueces_csc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/nueces_csc.v"
def = "build/final/nueces_csc.def"
gds = "build/final/nueces_csc.gds"

# Modes, with the clock periods that the constraints read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_NS = "8.333", ADC_CLK_PERIOD_NS = "31.25", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_NS = "8.333", ADC_CLK_PERIOD_NS = "31.25", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }
