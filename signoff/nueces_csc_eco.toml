# Nueces-CSC sign-off of revision 0x02, the metal-only ECO on the 2.2 layout, at the specification's clocks
# It runs from the patched copy of the sources (make eco-signoff), whose build folder is the project's.
include = ["signoff/nueces_csc.limits.toml", "signoff/nueces_csc.common.toml", "signoff/nueces_csc_eco.frozen.toml"]
name = "nueces_csc-eco"
design = "design.json"

[files]
synth = "build/rev02/synth/nueces_csc.v"
def = "build/rev02/final/nueces_csc.def"
gds = "build/rev02/final/nueces_csc.gds"

# Modes, with the clock periods that the constraints read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_NS = "8.333", ADC_CLK_PERIOD_NS = "31.25", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_NS = "8.333", ADC_CLK_PERIOD_NS = "31.25", HCLK_PERIOD_NS = "16.667", SCAN_CLK_PERIOD_NS = "40.0" }
