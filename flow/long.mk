# OpenROAD-flow-scripts settings for nueces_csc_long, after those of nueces_csc

export DESIGN_NAME     = nueces_csc_long
export DESIGN_NICKNAME = nueces_csc_long

# Twelve SRAMs: the 1024x32 trace RAMs, and two banks of the 512x64 state RAM in each state wrapper
SRAM_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist \
               RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist

# Floorplan
# The outline is derived from this part's own synthesized area in the floorplan hook and is not frozen yet.
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/long_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/long_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/long_regions.tcl

# Spare cells in the outline: release 2.2 laid 31 clusters of 562.4 um2 (17,436 um2) over a core of 3.20 mm2.
export SPARE_CLUSTER_AREA_UM2 = 562.4
export SPARE_CLUSTERS_PER_MM2 = 9.7

# Clock trees
# The spare flops are no sinks while the trees are built, which kept release 2.2's scan_clk at 2.529 of 2.7 ns on a
# narrower die. The tree hook gives every cluster its taps afterwards (spare_taps.tcl).
export SPARE_FLOP_SINKS = 0
# The clock root stands at the centre of the core registers' span, fixed before the tree is built.
export CLOCK_ROOT_AT = span
export PRE_CTS_TCL   = $(FLOW_DIR)/long_pre_cts.tcl
# The trunk from the core_clk pin to the clock mux crosses half the die, so its repeaters are resized to the
# largest cells after the tree is built (clock_trunk.tcl), which took 0.5 ns off core_clk's insertion at the
# estimate. scan_clk's trunk so resized sped up the bus and ADC branches more than the core branch, and its skew
# reached 0.62 ns, so it stays as built.
export CLOCK_TRUNK_PORTS = core_clk

# Read-data flops of the state banks, placed once the rows are cut around the macros
export POST_TAPCELL_TCL = $(FLOW_DIR)/long_read_flops.tcl

# Pins of the AHB and scan gaps stay 1 um inside the gaps.
export PIN_GAP_INSET_UM = 1.0
