# Nueces-CSC sign-off configuration of the band-enable ECO (release 1.1)
# It is run from the patched copy of the sources, whose build folder is the project's.
include = ["signoff/nueces_csc.limits.toml", "signoff/nueces_csc.common.toml", "signoff/nueces_csc_eco.frozen.toml"]
name = "nueces_csc-eco"
design = "design.json"

[files]
synth = "build/band_enable/synth/nueces_csc.v"
def = "build/band_enable/final/nueces_csc.def"
gds = "build/band_enable/final/nueces_csc.gds"

# Unchanged 1.0 layout: the [frozen] table, with its exceptions, is generated from the ECO stages'
# reports (eco/frozen_table.py, make eco-frozen-table) into signoff/nueces_csc_eco.frozen.toml.

# Size of the change, from the ECO plan and its trial through global route: the cones stop at nets equal to
# 1.0 nets, so about 600 cone cells, 29 registers, 4 leaf buffers and about 850 repair cells are added, about
# 400 1.0 cells are removed, under 200 are resized and under 10 moved; the rerouted nets are the new and
# changed nets and the neighbours that the router moves (about 4,000 in the trial).
[[goal]]
figure = "cells_added"
max = 1700
[[goal]]
figure = "cells_removed"
max = 450
[[goal]]
figure = "cells_resized"
max = 200
[[goal]]
figure = "cells_moved"
max = 10
[[goal]]
figure = "nets_rerouted"
max = 4500
