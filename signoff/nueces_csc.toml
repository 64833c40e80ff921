# Nueces-CSC sign-off configuration
include = ["signoff/nueces_csc.limits.toml", "signoff/nueces_csc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/nueces_csc.v"
def = "build/final/nueces_csc.def"
gds = "build/final/nueces_csc.gds"


# Release 2.0 power: 80% of release 1.1's 59.22 mW in the same workload, rounded to 0.1 mW
[[goal]]
figure = "power_mw"
max = 47.4
