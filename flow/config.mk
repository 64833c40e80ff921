# OpenROAD-flow-scripts settings for nueces_csc

export DESIGN_NAME     = nueces_csc
export DESIGN_NICKNAME = nueces_csc
export PLATFORM        = ihp-sg13g2

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

# The build folder is the top Makefile's, which may be moved on its command line.
BUILD ?= $(PROJECT_ROOT)/build

export FLOW_DIR
export OPENROAD_EXE = $(LAYOUT_TOOL)
export NUM_CORES    = $(THREADS)
export WORK_HOME    = $(BUILD)/orfs

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD)/synth/$(DESIGN_NAME).v
# The top Makefile writes this file, which sources constraints/flow.sdc where it stands.
export SDC_FILE ?= $(WORK_HOME)/flow.sdc

# Corners, with the SRAM views from the kit
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist

export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)

# Floorplan
# The outline comes from the netlist's area in the floorplan hook, so no utilization is given here.
export CORE_TARGET_UTILIZATION = 56
export CORE_MARGIN_UM          = 20
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS             = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO        = 40 40
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/regions.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Timing-driven placement stays off. With it the flow removes every buffer after the port buffer hook (RSZ-0026), so the
# port buffers are lost, and the placer's repair buffers join no region, which made the placed wire a third longer.
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = Metal3
# The 93 AHB pins share a gap of about 90 um in the north row, so vertical pins take two layers.
export IO_PLACER_V                   = Metal2 Metal4
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/post_global_place.tcl
# Spare clusters: no point of a domain's standard-cell area lies farther than this from one (specification,
# Spare cells). The output stream's pointer paths have about 0.5 ns of slack at 7.5 ns, so its column gets the
# shorter reach.
export SPARE_REACH_UM      = 380
export SPARE_NEAR_REACH_UM = 150
# A spare flop joined to a clock leaf up to this far away comes about 0.075 ns late (make spare-delay), which the
# 0.6 ns skew budget takes.
export SPARE_TAP_UM        = 150
# Ports are buffered in the hook, so that each buffer can join its unit's region before global placement.
export DONT_BUFFER_PORTS             = 1
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/port_buffers.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/release_regions.tcl

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
# Repeaters up to 800 um apart keep scan_clk, which waits for the deepest branch, at 1.8 ns routed at the
# slow corner. At 500 um it reached 2.7 ns against its budget of 2.7, and beyond 800 the tree no longer changes.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 800
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)

# Port budgets count from the built tree, so timing is repaired in the hook, after the SDC is read again.
# The step has unset SDC_FILE by then, so the hook takes the path from FLOW_CONSTRAINTS.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export FLOW_CONSTRAINTS       = $(PROJECT_ROOT)/constraints/flow.sdc

# Timing repair
# The SRAM data inputs need about 1 ns of hold at the slow corner, so hold is repaired with margin.
# Setup is repaired to 0.25 ns, because a path accepted at global route needs 0.22 ns there (specification,
# Speed grade at 133 MHz, Closure plan), and repair to zero left the fusion, channelizer and correlator
# groups at +0.17 to +0.19 ns.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.25

# Global route, with antenna repair on the global routes
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The spare flops' resets go back to their domain's leaves after the stage's repairs.
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/post_global_route.tcl

# Detailed route and fill
# Decap cells go into the free sites before detailed routing (decap.tcl), so that the router sees their Metal1, which
# comes within 0.13 um of their outline. Placed after routing, they would break M1.b beside any Via1 pad that ends
# less than 0.05 um inside its own cell. The router kept its pads further in on this block anyway (make decap-cases),
# so the hook guards against that rather than repairs it. Plain fill cells close the rest after routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_CELLS          = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# Long-fiber part
# Its settings follow the 512-bin part's and replace those that differ.
ifeq ($(PART),long)
include $(FLOW_DIR)/long.mk
endif
