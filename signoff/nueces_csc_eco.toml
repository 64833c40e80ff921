# Nueces-CSC sign-off configuration of the band-enable ECO (release 1.1)
# It is run from the patched copy of the sources, whose build folder is the project's.
include = ["signoff/nueces_csc.limits.toml", "signoff/nueces_csc.common.toml"]
name = "nueces_csc-eco"
design = "design.json"

[files]
synth = "build/band_enable/synth/nueces_csc.v"
def = "build/band_enable/final/nueces_csc.def"
gds = "build/band_enable/final/nueces_csc.gds"

# The applied band enable crosses as the applied configuration does
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.applied_band_enable_q"]
reason = "applied band enable, held with the applied configuration while its toggle is pending and copied behind the synchronized toggle"

# Unchanged 1.0 layout
[frozen]
start = "build/final/nueces_csc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the band-enable registers and cones to the routed 1.0 layout and holds every other cell in place"
