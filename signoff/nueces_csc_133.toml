# Nueces-CSC sign-off configuration of the 133 MHz grade, on the same build as nueces_csc
include = ["signoff/nueces_csc_133.limits.toml", "signoff/nueces_csc.common.toml"]
design = "design_133.json"

[files]
synth = "build/synth/nueces_csc.v"
def = "build/final/nueces_csc.def"
gds = "build/final/nueces_csc.gds"

# Modes, with the grade's clock periods that the constraints read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_NS = "7.5", ADC_CLK_PERIOD_NS = "28.125", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_NS = "7.5", ADC_CLK_PERIOD_NS = "28.125", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }
