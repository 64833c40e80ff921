# Nueces-CSC sign-off configuration
include = ["signoff/nueces_csc.limits.toml", "signoff/nueces_csc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/nueces_csc.v"
def = "build/final/nueces_csc.def"
gds = "build/final/nueces_csc.gds"

