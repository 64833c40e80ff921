# Nueces-CSC build: synthesis to GDS, hand-off views and sign-off, into build/

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/tools/tools.mk

# Parts
# The 512-bin part builds in build/ as nueces_csc. PART=long builds the 1,024-bin part from the same RTL with its
# define, in build/long/ as nueces_csc_long, at the specification's clocks.
PART ?=
ifeq ($(PART),)
DESIGN        := nueces_csc
DESIGN_JSON   := design.json
SYNTH_DEFINES :=
BUILD         := $(PROJECT_ROOT)/build
PLACED_IMAGE  := doc/images/placed.png
LAYOUT_IMAGE  := doc/images/layout.png
else ifeq ($(PART),long)
DESIGN        := nueces_csc_long
DESIGN_JSON   := design_long.json
SYNTH_DEFINES := NUECES_LONG=1
BUILD         := $(PROJECT_ROOT)/build/long
PLACED_IMAGE  := doc/images/placed_long.png
LAYOUT_IMAGE  := doc/images/layout_long.png
PART_FLOW_FILES = flow/long.mk flow/long_floorplan.tcl flow/long_macros.tcl flow/long_regions.tcl flow/spare_taps.tcl \
  flow/long_pre_cts.tcl flow/clock_trunk.tcl flow/long_read_flops.tcl
# Its clocks are the specification's. They are set here and not taken from the environment, which holds the
# 133 MHz build's periods when the 512-bin part's sign-off starts this part's.
export CORE_CLK_PERIOD_NS = 8.333
export ADC_CLK_PERIOD_NS  = 31.25
else
$(error PART is empty for the 512-bin part or long for the 1,024-bin part)
endif
export PART

RTL_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/flow.sdc

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
GRT_DIR       := $(BUILD)/grt
ROUTE_DIR     := $(BUILD)/route
ECO_DIR       := $(BUILD)/eco
FINAL_DIR     := $(BUILD)/final
VIEWS_DIR     := $(BUILD)/views
REPORTS_DIR   := $(BUILD)/reports
ORFS_RESULTS  := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
FINAL_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/final
ORFS_REPORTS  := $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN)/base
SRAM_MACROS   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/$(DESIGN_JSON)"))["macros"]))')
export SRAM_MACROS
SLOW_LIBS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Clock periods in ns, which the constraints read. The build is made for the 133 MHz grade (specification,
# Speed grade at 133 MHz) and signed off at both grades' clocks, which each sign-off configuration sets in
# its modes.
export CORE_CLK_PERIOD_NS ?= 7.5
export ADC_CLK_PERIOD_NS  ?= 28.125
export HCLK_PERIOD_NS     ?= 16.667
export SCAN_CLK_PERIOD_NS ?= 40.0

# Part of the 0.6 ns skew budget that the clock tree hook keeps free between an SRAM clock pin and the latest sink
export SRAM_CLOCK_MARGIN_NS ?= 0.1

# Settings that reach the constraints or the hooks through the environment, counted with each stage's inputs
FLOW_SETTINGS = core_clk=$(CORE_CLK_PERIOD_NS) adc_clk=$(ADC_CLK_PERIOD_NS) hclk=$(HCLK_PERIOD_NS) \
  scan_clk=$(SCAN_CLK_PERIOD_NS) sram_margin=$(SRAM_CLOCK_MARGIN_NS)

# The ECO stage runs on the routed database and feeds the GDS. With ECO=0 the routed database is streamed as it is.
ECO ?= 1

# The flow copies its SDC into its results folder, where the sources beside ours are not found,
# so it gets a one-line file that sources ours in place.
ORFS_SDC := $(BUILD)/orfs/flow.sdc
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk PROJECT_ROOT=$(PROJECT_ROOT) BUILD=$(BUILD) SDC_FILE=$(ORFS_SDC) \
  $(if $(PART),PART=$(PART))

# The flow SDC sources the mode files beside it, so all of them count as inputs.
SDC_FILES = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

# Paths in the file list count from its folder, else from here.
RTL_FILES = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^ *+/d' $(RTL_LIST) 2>/dev/null \
  | while read -r f; do [ -n "$$f" ] || continue; \
    if [ -f "$(dir $(RTL_LIST))$$f" ]; then echo "$(dir $(RTL_LIST))$$f"; else echo "$$f"; fi; done)

.PHONY: all synth floorplan place cts grt route eco final gds views image signoff check_floorplan FORCE
.DEFAULT_GOAL := all
all: final

# Content stamps
# A stamp is rewritten only when the sums of its inputs or the flow settings change, so make's dates follow content.
# Paths inside the build folder are written relative to it, so a moved build folder stays current.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|$(BUILD)/|build/|'; echo "settings $(FLOW_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# A stage's database beside its DEF, for the open tools
define save_stage
	cp $(1) $(@D)/$(DESIGN).odb
	DB=$(1) DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(@D)/export.log 2>&1
endef

# Spare cells stay as placement fixed them. A stage whose DEF has one missing, new, moved or resized stops here.
SPARE_LIST = $(PLACE_DIR)/spares.txt
define check_spares
	python3 scripts/check_spares.py check $(1) $(SPARE_LIST) > $(@D)/spares.log || { cat $(@D)/spares.log; rm -f $@; exit 1; }
	tail -n 1 $(@D)/spares.log
endef

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_CMD) $(RTL_LIST) $(FLOW_SDC) $@ $(SYNTH_DIR)/reports > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Floorplan: outline, macros, scan flops, power grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(DESIGN).v $(SDC_FILES) tools/tools.mk flow/config.mk \
  flow/util.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/regions.tcl flow/pdn.tcl scripts/export_def.tcl $(PART_FLOW_FILES)

floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DIR)/$(DESIGN).def: $(FLOORPLAN_DIR)/inputs.sha256
	rm -f $@
	mkdir -p $(dir $(ORFS_SDC)) && echo "source $(abspath $(FLOW_SDC))" > $(ORFS_SDC)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan > $(FLOORPLAN_DIR)/flow.log 2>&1 \
	  || { tail -n 30 $(FLOORPLAN_DIR)/flow.log; exit 1; }
	DB=$(ORFS_RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(FLOORPLAN_DIR)/export.log 2>&1

# Placement: global and detailed, with scan stitching between the two global passes
PLACE_INPUTS = $(FLOORPLAN_DIR)/$(DESIGN).def $(SDC_FILES) tools/tools.mk flow/config.mk \
  flow/util.tcl flow/scan_stitch.tcl flow/pins.tcl flow/port_buffers.tcl flow/clock_root.tcl flow/release_regions.tcl \
  flow/post_global_place.tcl flow/spares.tcl scripts/spare_grid.py \
  scripts/export_def.tcl scripts/placed_image.tcl scripts/png_palette.py scripts/placed_timing.tcl $(PART_FLOW_FILES)

place: $(PLACE_DIR)/$(DESIGN).def

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(DESIGN).def FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(PLACE_DIR)/$(DESIGN).def: $(PLACE_DIR)/inputs.sha256
	rm -f $@
	mkdir -p $(dir $(ORFS_SDC)) && echo "source $(abspath $(FLOW_SDC))" > $(ORFS_SDC)
	$(ORFS) do-place > $(PLACE_DIR)/flow.log 2>&1 || { tail -n 30 $(PLACE_DIR)/flow.log; exit 1; }
	DB=$(ORFS_RESULTS)/3_place.odb DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(PLACE_DIR)/export.log 2>&1
	python3 scripts/check_spares.py write $@ $(SPARE_LIST) || { rm -f $@; exit 1; }
	DEF=$@ IMAGE=$(PLACE_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/placed_image.tcl > $(PLACE_DIR)/image.log 2>&1
	python3 scripts/png_palette.py $(PLACE_DIR)/placed.png $(PLACED_IMAGE)
	DB=$(ORFS_RESULTS)/3_place.odb SDC=$(ORFS_SDC) REPORT=$(PLACE_DIR)/timing.txt \
	  LIBS="$(SLOW_LIBS)" $(LAYOUT_BATCH) scripts/placed_timing.tcl > $(PLACE_DIR)/timing.log 2>&1 \
	  || { tail -n 30 $(PLACE_DIR)/timing.log; exit 1; }
	cat $(PLACE_DIR)/timing.txt

# Clock trees, and timing repair against them
CTS_INPUTS = $(PLACE_DIR)/$(DESIGN).def $(SDC_FILES) tools/tools.mk flow/config.mk flow/util.tcl \
  flow/post_cts.tcl flow/sram_clocks.tcl flow/spare_resets.tcl $(filter-out $(PART_FLOW_FILES),flow/spare_taps.tcl) \
  scripts/export_def.tcl $(PART_FLOW_FILES)

cts: $(CTS_DIR)/$(DESIGN).def

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/$(DESIGN).def FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(CTS_DIR)/$(DESIGN).def: $(CTS_DIR)/inputs.sha256
	rm -f $@
	$(ORFS) do-cts > $(CTS_DIR)/flow.log 2>&1 || { tail -n 30 $(CTS_DIR)/flow.log; exit 1; }
	$(call save_stage,$(ORFS_RESULTS)/4_cts.odb)
	$(call check_spares,$@)

# Global route, with repair and antenna diodes on the global routes
# The route stops the flow on overflow that the layers can't take, so detailed routing starts only from a
# global route that fits. The congestion table and the slack go to summary.txt for the run records.
GRT_INPUTS = $(CTS_DIR)/$(DESIGN).def tools/tools.mk flow/config.mk flow/fastroute.tcl flow/util.tcl \
  flow/post_global_route.tcl flow/spare_resets.tcl scripts/export_def.tcl scripts/congestion_map.py \
  scripts/png_palette.py

grt: $(GRT_DIR)/$(DESIGN).def

$(GRT_DIR)/inputs.sha256: $(CTS_DIR)/$(DESIGN).def FORCE
	$(call content_stamp,$(GRT_INPUTS))

$(GRT_DIR)/$(DESIGN).def: $(GRT_DIR)/inputs.sha256
	rm -f $@ $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt > $(GRT_DIR)/flow.log 2>&1 || { tail -n 30 $(GRT_DIR)/flow.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(GRT_DIR)/flow.log > $(GRT_DIR)/summary.txt
	grep -A2 -h 'report_tns\|report_wns\|report_worst_slack' \
	  $(ORFS_REPORTS)/5_global_route.rpt | grep '^tns\|^wns\|^worst' >> $(GRT_DIR)/summary.txt
	cat $(GRT_DIR)/summary.txt
	$(call save_stage,$(ORFS_RESULTS)/5_1_grt.odb)
	$(call check_spares,$@)
	# The router writes its list of overflowed cells only when there are some.
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt $(GRT_DIR)/congestion.rpt; \
	  else : > $(GRT_DIR)/congestion.rpt; fi
	python3 scripts/congestion_map.py $@ $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(GRT_DIR)/congestion.rpt $(GRT_DIR)/congestion.png \
	  $(foreach macro,$(SRAM_MACROS),--macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Paths at or near their limit after global route, by class, in both modes: setup at the slow corner and hold at
# the fast one, one corner a session, with the trees built and wires estimated from the global routes
# Setup paths are kept up to 1 ns from their limit, so that every class shows its worst, and hold paths up to 0.15 ns.
TIMING_MARGIN      ?= 1.0
TIMING_HOLD_MARGIN ?= 0.15
# The long part's classes are accepted at global route at +0.22 ns, which global route reads better than
# sign-off on the RAM reads (specification, Closure plan), with hold met.
ifeq ($(PART),long)
TIMING_ACCEPT_NS ?= 0.22
endif

timing-classes: $(GRT_DIR)/$(DESIGN).def
	rm -rf $(GRT_DIR)/timing
	mkdir -p $(GRT_DIR)/timing
	for mode in func shift; do \
	  for corner in slow fast; do \
	    TIMING_CORNER=$$corner TIMING_DB=$(GRT_DIR)/$(DESIGN).odb TIMING_SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc \
	      TIMING_MARGIN=$$(if [ $$corner = fast ]; then echo $(TIMING_HOLD_MARGIN); else echo $(TIMING_MARGIN); fi) \
	      TIMING_JSON=$(GRT_DIR)/timing/$${mode}_$$corner.json \
	      $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/timing_paths.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	      > $(GRT_DIR)/timing/$${mode}_$$corner.log 2>&1 || { tail -n 30 $(GRT_DIR)/timing/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	# No cell may stand between a state RAM's output pin and its read-data flop.
	READ_CHECK_DB=$(GRT_DIR)/$(DESIGN).odb $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/read_data_check.tcl \
	  RUN_LOG_NAME_STEM=read_data_check > $(GRT_DIR)/timing/read_data.log 2>&1 \
	  || { tail -n 30 $(GRT_DIR)/timing/read_data.log; exit 1; }
	grep -h "FLW-096" $(GRT_DIR)/timing/read_data.log
	python3 scripts/timing_classes.py $(GRT_DIR)/timing $(if $(TIMING_ACCEPT_NS),--accept $(TIMING_ACCEPT_NS)) \
	  > $(GRT_DIR)/timing/classes.txt \
	  || { cat $(GRT_DIR)/timing/classes.txt; exit 1; }
	cat $(GRT_DIR)/timing/classes.txt

.PHONY: timing-classes

# State RAM clock pins against their earliest read-data flop, on the tree database with wires from placement (as
# the tree hook judged them) and on the global-route database with wires from its routes
state-clock-leads: $(GRT_DIR)/$(DESIGN).def
	rm -f $(GRT_DIR)/state_clock_leads.txt
	for stage in cts:placement grt:global_routing; do \
	  dir=$${stage%%:*}; wires=$${stage#*:}; \
	  LEAD_DB=$(BUILD)/$$dir/$(DESIGN).odb LEAD_SDC=$(PROJECT_ROOT)/constraints/func.sdc LEAD_WIRES=$$wires \
	    LEAD_REPORT=$(BUILD)/$$dir/state_clock_lead.txt \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/state_clock_lead.tcl RUN_LOG_NAME_STEM=state_clock_lead_$$dir \
	    > $(BUILD)/$$dir/state_clock_lead.log 2>&1 || { tail -n 30 $(BUILD)/$$dir/state_clock_lead.log; exit 1; }; \
	  cat $(BUILD)/$$dir/state_clock_lead.txt >> $(GRT_DIR)/state_clock_leads.txt; \
	done
	cat $(GRT_DIR)/state_clock_leads.txt

.PHONY: state-clock-leads

# Delay that a spare gate or two and a spare buffer add with their wires, for the spare clusters' reach
spare-delay:
	@mkdir -p $(BUILD)/spare_delay
	CASE_DIR=$(PROJECT_ROOT)/tests/cases sta -no_init -no_splash -exit scripts/spare_path_delay.tcl \
	  > $(BUILD)/spare_delay/spare_delay.log 2>&1 || { tail -n 20 $(BUILD)/spare_delay/spare_delay.log; exit 1; }
	grep -A12 '^um ' $(BUILD)/spare_delay/spare_delay.log

.PHONY: spare-delay

# Setup slack of the register groups that a metal-only ECO is likely to touch, on the final layout at 7.5 ns
register-slack:
	mkdir -p $(REPORTS_DIR)
	$(SIGNOFF_LAYOUT) CORE_CLK_PERIOD_NS=7.5 ADC_CLK_PERIOD_NS=28.125 REPORT=$(REPORTS_DIR)/register_slack.txt \
	  openroad -exit -no_init -no_splash scripts/register_slack.tcl > $(BUILD)/register_slack.log 2>&1 \
	  || { tail -n 20 $(BUILD)/register_slack.log; exit 1; }
	head -n 30 $(REPORTS_DIR)/register_slack.txt

.PHONY: register-slack

# Timing trial of the 133 MHz grade at global route, in a build folder of its own
GRADE_133_CLOCKS := CORE_CLK_PERIOD_NS=7.5 ADC_CLK_PERIOD_NS=28.125

trial-133:
	$(MAKE) --no-print-directory timing-classes BUILD=$(BUILD)/trial_133 $(GRADE_133_CLOCKS)

.PHONY: trial-133

# Detailed route on Metal2 to Metal5, then fill cells
ROUTE_INPUTS = $(GRT_DIR)/$(DESIGN).def tools/tools.mk flow/config.mk flow/decap.tcl scripts/export_def.tcl

route: $(ROUTE_DIR)/$(DESIGN).def

$(ROUTE_DIR)/inputs.sha256: $(GRT_DIR)/$(DESIGN).def FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(ROUTE_DIR)/$(DESIGN).def: $(ROUTE_DIR)/inputs.sha256
	rm -f $@
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(ROUTE_DIR)/flow.log 2>&1 \
	  || { tail -n 30 $(ROUTE_DIR)/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/5_route.sdc $(ROUTE_DIR)/$(DESIGN).sdc
	$(call save_stage,$(ORFS_RESULTS)/5_route.odb)
	$(call check_spares,$@)

# ECO on the routed database: last repairs, routed again where they touched
ECO_INPUTS = $(ROUTE_DIR)/$(DESIGN).def tools/tools.mk flow/config.mk flow/eco.tcl flow/sram_clocks.tcl \
  flow/fastroute.tcl flow/util.tcl flow/spare_resets.tcl scripts/export_def.tcl

eco: $(ECO_DIR)/$(DESIGN).def

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(DESIGN).def FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(ECO_DIR)/$(DESIGN).def: $(ECO_DIR)/inputs.sha256
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(ECO_DIR)/flow.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/5_4_eco.sdc $(ECO_DIR)/$(DESIGN).sdc
	$(call save_stage,$(ORFS_RESULTS)/5_4_eco.odb)
	$(call check_spares,$@)

# Final database, DEF, netlist, SDC and GDS
# The flow's last steps run in a variant of their own, which starts from the routed or the ECO database.
ifeq ($(ECO),1)
FINAL_SOURCE := $(ECO_DIR)
else
FINAL_SOURCE := $(ROUTE_DIR)
endif
FINAL_INPUTS = $(FINAL_SOURCE)/$(DESIGN).def tools/tools.mk flow/config.mk

final: $(FINAL_DIR)/$(DESIGN).gds
gds: final

$(FINAL_DIR)/inputs.sha256: $(FINAL_SOURCE)/$(DESIGN).def FORCE
	$(call content_stamp,$(FINAL_INPUTS))

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/inputs.sha256
	rm -rf $@ $(FINAL_RESULTS)
	mkdir -p $(FINAL_RESULTS)
	cp $(FINAL_SOURCE)/$(DESIGN).odb $(FINAL_RESULTS)/6_1_fill.odb
	cp $(FINAL_SOURCE)/$(DESIGN).sdc $(FINAL_RESULTS)/6_1_fill.sdc
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=final do-6_report do-gds > $(FINAL_DIR)/flow.log 2>&1 \
	  || { tail -n 30 $(FINAL_DIR)/flow.log; exit 1; }
	cp $(FINAL_RESULTS)/6_final.odb $(FINAL_DIR)/$(DESIGN).odb
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	$(call check_spares,$(FINAL_DIR)/$(DESIGN).def)
	cp $(FINAL_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(FINAL_RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN).sdc
	cp $(FINAL_RESULTS)/6_final.gds $@

# Hand-off views: GDS, LEF, Liberty for each mode and corner, netlist, SPEF for each corner, SDC for each mode
# The timing models are written from SDCs without set_driving_cell, which would count the slow corner's
# driver into every arc of the other corners.
VIEW_MODES   := func shift
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
# The kit's extraction rules are nominal only. The slow corner is timed with maximum RC and the fast one with
# minimum RC, taken as the nominal capacitance times 1.12 and 0.88, which the SPEF header's unit carries.
VIEW_RC_SCALE := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
# The open extractor reads the final DEF with the same rules as sign-off, so the nominal file equals sign-off's.
# The layout tool's own extraction gave 2.7% more wire capacitance on the release layout.
EXTRACT_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
EXTRACT_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEW_SDC_DIR := $(BUILD)/views_sdc
VIEW_CHECK_ARGS = $(if $(PART),--design $(DESIGN) --memories $(SRAM_MACROS) --memory-count 12)
VIEW_SCRIPTS  = tools/tools.mk flow/config.mk flow/views.tcl scripts/check_views.py scripts/extract_spef.tcl

# views_rules TARGET FINAL_DIR VIEWS_DIR SDC_DIR CONSTRAINTS_DIR
define views_rules
$(1): $(3)/$(DESIGN).lef

$(3)/inputs.sha256: $(2)/$(DESIGN).gds FORCE
	$$(call content_stamp,$(2)/$(DESIGN).gds $$(wildcard $(5)/*.sdc) $$(VIEW_SCRIPTS))

$(3)/$(DESIGN).lef: $(3)/inputs.sha256
	rm -rf $(3)/spef $(3)/*.lib $(3)/*.sdc $(3)/$(DESIGN).v $$@ $(4)
	mkdir -p $(3)/spef $(4)
	for mode in $$(VIEW_MODES); do \
	  sed '/set_driving_cell/d' $(5)/$$$$mode.sdc > $(4)/$$$$mode.sdc; \
	done
	LEFS="$$(EXTRACT_LEFS)" DEF=$(2)/$(DESIGN).def RCX_RULES=$$(EXTRACT_RULES) SPEF=$(3)/spef/nominal.spef \
	  openroad -exit -no_init -no_splash -threads $$(THREADS) scripts/extract_spef.tcl > $(3)/extract.log 2>&1 \
	  || { tail -n 30 $(3)/extract.log; exit 1; }
	for pair in $$(VIEW_RC_SCALE); do \
	  name=$$$${pair%%:*}; scale=$$$${pair#*:}; \
	  sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT '$$$$scale' PF/' $(3)/spef/nominal.spef > $(3)/spef/$$$$name.spef; \
	  grep -qx "\*C_UNIT $$$$scale PF" $(3)/spef/$$$$name.spef || { echo "no C_UNIT line in the extraction"; exit 1; }; \
	done
	rm $(3)/spef/nominal.spef
	for pair in $$(VIEW_CORNERS); do \
	  corner=$$$${pair%%:*}; name=$$$${pair#*:}; \
	  for mode in $$(VIEW_MODES); do \
	    VIEW_DB=$(2)/$(DESIGN).odb VIEW_CORNER=$$$$corner VIEW_SPEF=$(3)/spef/$$$$name.spef VIEW_SDC=$(4)/$$$$mode.sdc \
	      VIEW_LIB=$(3)/$(DESIGN)_$$$${mode}_$$$$name.lib \
	      $$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_$$$${mode}_$$$$corner > $(3)/$$$${mode}_$$$$corner.log 2>&1 \
	      || { tail -n 30 $(3)/$$$${mode}_$$$$corner.log; exit 1; }; \
	  done; \
	done
	for mode in $$(VIEW_MODES); do \
	  VIEW_DB=$(2)/$(DESIGN).odb VIEW_CORNER=slow VIEW_SPEF=$(3)/spef/slow_1p08V_125C.spef VIEW_SDC=$(5)/$$$$mode.sdc \
	    VIEW_SDC_OUT=$(3)/$(DESIGN)_$$$$mode.sdc \
	    $$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_$$$$mode > $(3)/$$$$mode.log 2>&1 \
	    || { tail -n 30 $(3)/$$$$mode.log; exit 1; }; \
	done
	cp $(2)/$(DESIGN).gds $(3)/
	VIEW_DB=$(2)/$(DESIGN).odb VIEW_CORNER=slow VIEW_SPEF=$(3)/spef/slow_1p08V_125C.spef VIEW_SDC=$(5)/func.sdc \
	  VIEW_LEF=$(3)/$(DESIGN).lef.part VIEW_NETLIST=$(3)/$(DESIGN).v \
	  $$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_lef > $(3)/lef.log 2>&1 \
	  || { tail -n 30 $(3)/lef.log; exit 1; }
	mv $(3)/$(DESIGN).lef.part $$@
	python3 scripts/check_views.py $(3) $$(VIEW_CHECK_ARGS) > $(3)/check.log 2>&1 || { tail -n 30 $(3)/check.log; rm -f $$@; exit 1; }
	tail -n 3 $(3)/check.log
endef

VIEW_SESSION = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl

$(eval $(call views_rules,views,$(FINAL_DIR),$(VIEWS_DIR),$(VIEW_SDC_DIR),$(PROJECT_ROOT)/constraints))

# The 120 MHz grade's views of the same layout, whose Liberty and SDC are written at that grade's clocks
VIEWS_120_DIR := $(BUILD)/views_120
$(eval $(call views_rules,views-120,$(FINAL_DIR),$(VIEWS_120_DIR),$(BUILD)/views_sdc_120,$(PROJECT_ROOT)/constraints))
$(VIEWS_120_DIR)/inputs.sha256 $(VIEWS_120_DIR)/$(DESIGN).lef: CORE_CLK_PERIOD_NS = 8.333
$(VIEWS_120_DIR)/inputs.sha256 $(VIEWS_120_DIR)/$(DESIGN).lef: ADC_CLK_PERIOD_NS = 31.25

.PHONY: views-120

# Picture of the routed layout
image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(FINAL_DIR)/$(DESIGN).gds scripts/placed_image.tcl scripts/png_palette.py
	DEF=$(FINAL_DIR)/$(DESIGN).def IMAGE=$(FINAL_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/placed_image.tcl > $(FINAL_DIR)/image.log 2>&1
	python3 scripts/png_palette.py $(FINAL_DIR)/layout.png $@

# Revision 0x02 on the 2.2 layout
include $(PROJECT_ROOT)/eco/eco.mk

# Sign-off: both configurations of the sign-off command on the one layout, side by side, and at each one's
# clocks the project's own clock tree, reset release and leaf clock gate reports and the workload power by
# unit, domain and register group; then the scan shift and four-state reset simulations, which take no clock
# period. Every check runs even after a failure, and the target fails if any of them did.
SIGNOFF_LAYOUT = LAYOUT=$(FINAL_DIR)/$(DESIGN).def SPEF_DIR=$(VIEWS_DIR)/spef
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may stay open (signoff/pending empty).
SIGNOFF_FLAGS ?=
# The long part follows the 512-bin part's sign-off unless SIGNOFF_LONG=0, with flags of its own and no release
# bars by default; its release run is make signoff PART=long SIGNOFF_FLAGS=--release.
SIGNOFF_LONG       ?= 1
LONG_SIGNOFF_FLAGS ?=
# Configuration:core_clk:adc_clk for each grade, and the threads of each of the two runs
ifeq ($(PART),long)
SIGNOFF_GRADES  ?= $(DESIGN):8.333:31.25
SIGNOFF_THREADS ?= 4
else
SIGNOFF_GRADES  ?= $(DESIGN):8.333:31.25 $(DESIGN)_133:7.5:28.125
SIGNOFF_THREADS ?= 7
endif

# Own reports of one grade on the final layout: $(call own_reports,CONFIGURATION,CORE_PERIOD,ADC_PERIOD)
define own_reports
mkdir -p $(REPORTS_DIR)/$(1); \
for report in clock_tree reset_release clock_gate; do \
  $(SIGNOFF_LAYOUT) CORE_CLK_PERIOD_NS=$(2) ADC_CLK_PERIOD_NS=$(3) REPORT=$(REPORTS_DIR)/$(1)/$$report.rpt \
    openroad -exit -no_init -no_splash scripts/$${report}_report.tcl || failed=1; \
done; \
python3 scripts/power_breakdown.py $(BUILD)/signoff/$(1) --netlist $(FINAL_DIR)/$(DESIGN).v \
  > $(REPORTS_DIR)/$(1)/power_breakdown.txt || failed=1;
endef

# A metal-only ECO named on the command line (eco/eco.mk) is signed off in the same run by its own two
# configurations from the patched copy. They start once these two have ended, two runs at a time to stay within
# the machine's memory, and the project's reports on the base layout run beside them. The long part is signed off
# after the 512-bin pair, from its own build.
ifeq ($(PART),long)
signoff: final views image
	mkdir -p $(REPORTS_DIR) $(BUILD)/signoff
	failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) \
	  > $(BUILD)/signoff/$(DESIGN).log 2>&1 || failed=1; \
	tail -n 3 $(BUILD)/signoff/$(DESIGN).log; \
	$(call own_reports,$(DESIGN),$(CORE_CLK_PERIOD_NS),$(ADC_CLK_PERIOD_NS)) \
	$(MAKE) --no-print-directory check_final || failed=1; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	$(MAKE) --no-print-directory xprop || failed=1; \
	exit $$failed
else
signoff: final views views-120 image $(ECO_SIGNOFF_INPUTS)
	mkdir -p $(REPORTS_DIR) $(BUILD)/signoff
	failed=0; pids=; \
	for grade in $(SIGNOFF_GRADES); do \
	  config=$${grade%%:*}; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
	    > $(BUILD)/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	pids=; \
	$(ECO_SIGNOFF_RUNS) \
	eco_pids=$$pids; \
	for grade in $(SIGNOFF_GRADES); do \
	  config=$${grade%%:*}; periods=$${grade#*:}; core=$${periods%%:*}; adc=$${periods#*:}; \
	  tail -n 3 $(BUILD)/signoff/$$config.log; \
	  $(call own_reports,$$config,$$core,$$adc) \
	done; \
	$(MAKE) --no-print-directory check_final || failed=1; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	$(MAKE) --no-print-directory xprop || failed=1; \
	for pid in $$eco_pids; do wait $$pid || failed=1; done; \
	for grade in $(ECO_SIGNOFF_GRADES); do tail -n 3 $(BUILD)/signoff/$${grade%%:*}.log; done; \
	$(if $(METAL_ECO),$(MAKE) --no-print-directory eco-reports || failed=1;) \
	$(if $(filter 1,$(SIGNOFF_LONG)),$(MAKE) --no-print-directory signoff PART=long SIGNOFF_FLAGS="$(LONG_SIGNOFF_FLAGS)" \
	  || failed=1;) \
	exit $$failed
endif

# Floorplan, spare and scan targets, the spare reach measured over the floorplan's regions
CHECK_REGIONS = CHECK_REGIONS_DEF=$(FLOORPLAN_DIR)/$(DESIGN).def CHECK_MACROS="$(SRAM_MACROS)"

check_floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DIR)/$(DESIGN).def $(CHECK_REGIONS) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(PLACE_DIR)/$(DESIGN).def $(CHECK_REGIONS) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check_final: final
	CHECK_STAGE=final CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def $(CHECK_REGIONS) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: check_final

FORCE:

# Simulation and equivalence
include $(PROJECT_ROOT)/tools/sim.mk
include $(PROJECT_ROOT)/tools/equiv.mk

# Landing checks
# The test command runs the bench checks of the sign-off command on the RTL.
TEST_CHECKS ?= lock,design,bench,coverage,mutants

# The 133 MHz grade's bench runs at the grade's clocks from its own design file.
GRADE_TEST_CHECKS ?= design,bench

# The long-fiber part's checks run beside the 512-bin part's, each on half of the machine's threads. A
# metal-only ECO's bench runs on the patched copy of the sources (eco/eco.mk).
LONG_TEST_CHECKS ?= design,bench,coverage,mutants
TEST_THREADS     ?= 7

test:
	mkdir -p $(BUILD)/signoff
	failed=0; \
	signoff run signoff/nueces_csc_long.toml --only $(LONG_TEST_CHECKS) -j $(TEST_THREADS) \
	  --out $(BUILD)/signoff/test_long > $(BUILD)/signoff/test_long.log 2>&1 & long=$$!; \
	signoff run signoff/$(DESIGN).toml --only $(TEST_CHECKS) -j $(TEST_THREADS) --out $(BUILD)/signoff/test || failed=1; \
	signoff run signoff/$(DESIGN)_133.toml --only $(GRADE_TEST_CHECKS) -j $(TEST_THREADS) \
	  --out $(BUILD)/signoff/test_133 || failed=1; \
	wait $$long || failed=1; \
	cat $(BUILD)/signoff/test_long.log; \
	$(if $(METAL_ECO),$(MAKE) --no-print-directory eco-test || failed=1;) \
	exit $$failed

# The early sign-off of both configurations judges the constraints on the same placement.
ifeq ($(PART),long)
early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early

ci-flow: place check_floorplan equiv early reset-crossings
else
early: place
	failed=0; \
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early || failed=1; \
	signoff run signoff/$(DESIGN)_133.toml --early $(PLACE_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early_133 || failed=1; \
	exit $$failed

# The long part follows, from its own build folder.
ci-flow: place check_floorplan equiv early xprop power-cases spare-delay reset-crossings
	$(MAKE) --no-print-directory ci-flow PART=long
endif

.PHONY: test early ci-flow

# Bench runs at correlator lengths that the build does not use, at both grades' clocks: 13 taps is the longest
# single MAC, 14 the shortest pair and 16 the longest
TAP_RANGE   ?= 13 14 16
TAP_DESIGNS ?= design.json design_133.json

tap-range:
	failed=0; for design in $(TAP_DESIGNS); do \
	  for taps in $(TAP_RANGE); do \
	    scripts/tap_range.sh --design $$design $$taps $(BUILD)/tap_range || failed=1; \
	  done; \
	done; exit $$failed

.PHONY: tap-range

# NW.b1 at the replica RAMs: the kit's well rules on small layouts of the RAM alone, in pairs and cut from the block
nwell-cases:
	python3 tests/cases/replica_nwell_layouts.py build $(BUILD)/nwell_cases \
	  $(if $(wildcard $(FINAL_DIR)/$(DESIGN).gds),--block $(FINAL_DIR)/$(DESIGN).gds)
	python3 tests/cases/replica_nwell_layouts.py check $(BUILD)/nwell_cases

.PHONY: nwell-cases

# M1.b beside decap cells: the kit's main rules on small layouts of decap cells with their neighbours and with routed
# Via1 pads, and on the places of the block where a pad comes closest to a decap cell. DECAP_FILL_BLOCK can name a
# block GDS built with the decap cells in FILL_CELLS, placed after routing.
DECAP_FILL_BLOCK ?=

decap-cases:
	python3 tests/cases/decap_m1_layouts.py build $(BUILD)/decap_cases \
	  $(if $(wildcard $(FINAL_DIR)/$(DESIGN).gds),--placed-block $(FINAL_DIR)/$(DESIGN).gds) \
	  $(if $(DECAP_FILL_BLOCK),--fill-block $(DECAP_FILL_BLOCK))
	python3 tests/cases/decap_m1_layouts.py check $(BUILD)/decap_cases --threads $(THREADS)

.PHONY: decap-cases

# Spare checks on a full build (this one by default): its own spares make the good layouts, with a cluster added
# wherever the build misses the core reach and, for the clock tree report, without the clusters that the report
# finds short on the build itself. Bad variants (a cluster removed, a spare flop on a chain, a wrong mix, a spare
# moved or resized, a tap filled by spare flop clocks, a spare flop's reset tied low) must fail.
# Four cases run at a time, and the whole target takes about two minutes.
SPARE_CASE_BUILD ?= $(BUILD)

spare-cases:
	python3 tests/cases/spare_layouts.py build $(BUILD)/spare_cases --build $(SPARE_CASE_BUILD) --design $(DESIGN) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	python3 tests/cases/spare_layouts.py check $(BUILD)/spare_cases --build $(SPARE_CASE_BUILD) --design $(DESIGN) \
	  --models $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS)

.PHONY: spare-cases

# Supply capacitance of the decap cells at each corner, and the block's total
decap-capacitance: $(FINAL_DIR)/$(DESIGN).gds
	python3 scripts/decap_capacitance.py $(BUILD)/decap_capacitance --def $(FINAL_DIR)/$(DESIGN).def

.PHONY: decap-capacitance

# Clock domains of the power breakdown on small generated sign-off folders with known answers, at both grades
power-cases:
	python3 tests/cases/power_breakdown/run_cases.py $(BUILD)/power_cases

.PHONY: power-cases

# Reset-domain crossings of the part's synthesized netlist in functional mode, against the waivers and the open
# entries with their reasons in constraints/reset_crossings.txt. Open paths are printed and do not fail the target.
# The small cases run first, and the one with a crossing must fail.
RESET_CROSSINGS_DIR = $(BUILD)/reset_crossings

reset-crossings: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(RESET_CROSSINGS_DIR)
	python3 tests/cases/reset_crossings/run_cases.py $(RESET_CROSSINGS_DIR)/cases --liberty $(firstword $(SLOW_LIBS))
	python3 scripts/reset_crossings.py $< --liberty $(SLOW_LIBS) --config constraints/reset_crossings.txt \
	  --rtl $(RTL_LIST) $(addprefix --define ,$(SYNTH_DEFINES)) --report $(RESET_CROSSINGS_DIR)/report.txt \
	  > $(RESET_CROSSINGS_DIR)/check.log; status=$$?; \
	  grep -E '^(CROSSING|OPEN|STALE|ERROR|reset crossings)' $(RESET_CROSSINGS_DIR)/check.log; exit $$status

.PHONY: reset-crossings

# Picture of the routed layout with the spare clusters marked. Highlighting needs the GUI, so openroad runs with
# -gui on the offscreen platform, and -exit ends it with an error status if the script fails.
spare-image: doc/images/spares_2_2.png

doc/images/spares_2_2.png: $(FINAL_DIR)/$(DESIGN).gds scripts/marked_image.tcl scripts/png_palette.py
	DEF=$(FINAL_DIR)/$(DESIGN).def IMAGE=$(FINAL_DIR)/spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash scripts/marked_image.tcl > $(FINAL_DIR)/spare_image.log 2>&1
	python3 scripts/png_palette.py $(FINAL_DIR)/spares.png $@

.PHONY: spare-image

# ECO picture: files of the used spares and the rerouted nets (one name a line), and AREA in um to zoom in
# ECO_IMAGE_VARS = USED_LIST=FILE NET_LIST=FILE AREA="X0 Y0 X1 Y1"
