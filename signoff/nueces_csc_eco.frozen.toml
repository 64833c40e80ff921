# Unchanged base of the 2.2 layout under revision 0x02, shared by both grades' ECO configurations
[frozen]
start = "build/final/nueces_csc.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 0x02 is a metal-only change of the 2.2 layout: every cell, fill and decap stays where 2.2 put it, the pins and the outline stay, and Metal5 with everything above it keeps its masks, so one set of base masks and the top masks carry both revisions"

# Size of the change. The table in eco/spare_map.txt changes the pins of 53 nets: 19 functional nets of
# 2.2, 18 new nets between the spare cells, 2 clock leaves that the two flops join, 11 tie nets of the
# three clusters and 3 revision nets. The router keeps every other net, so no neighbour is rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 53
