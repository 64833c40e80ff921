# Nueces-CSC build: synthesis, floorplan and placement into build/

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/tools/tools.mk

DESIGN   := nueces_csc
BUILD    := $(PROJECT_ROOT)/build
RTL_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/flow.sdc

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
ORFS_RESULTS  := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base

# The flow copies its SDC into its results folder, where the sources beside ours are not found,
# so it gets a one-line file that sources ours in place.
ORFS_SDC := $(BUILD)/orfs/flow.sdc
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk PROJECT_ROOT=$(PROJECT_ROOT) SDC_FILE=$(ORFS_SDC)

# The flow SDC sources the mode files beside it, so all of them count as inputs.
SDC_FILES = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

# Paths in the file list count from its folder, else from here.
RTL_FILES = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^ *+/d' $(RTL_LIST) 2>/dev/null \
  | while read -r f; do [ -n "$$f" ] || continue; \
    if [ -f "$(dir $(RTL_LIST))$$f" ]; then echo "$(dir $(RTL_LIST))$$f"; else echo "$$f"; fi; done)

.PHONY: all synth floorplan place check_floorplan FORCE
all: place

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so make's dates follow content.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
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
  flow/macros.tcl flow/regions.tcl flow/pdn.tcl scripts/export_def.tcl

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
  flow/util.tcl flow/scan_stitch.tcl flow/pins.tcl flow/clock_root.tcl flow/release_regions.tcl \
  scripts/export_def.tcl scripts/placed_image.tcl scripts/png_palette.py

place: $(PLACE_DIR)/$(DESIGN).def

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(DESIGN).def FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(PLACE_DIR)/$(DESIGN).def: $(PLACE_DIR)/inputs.sha256
	rm -f $@
	mkdir -p $(dir $(ORFS_SDC)) && echo "source $(abspath $(FLOW_SDC))" > $(ORFS_SDC)
	$(ORFS) do-place > $(PLACE_DIR)/flow.log 2>&1 || { tail -n 30 $(PLACE_DIR)/flow.log; exit 1; }
	DB=$(ORFS_RESULTS)/3_place.odb DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(PLACE_DIR)/export.log 2>&1
	DEF=$@ IMAGE=$(PLACE_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/placed_image.tcl > $(PLACE_DIR)/image.log 2>&1
	python3 scripts/png_palette.py $(PLACE_DIR)/placed.png doc/images/placed.png

# Floorplan and scan targets
check_floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DIR)/$(DESIGN).def \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(PLACE_DIR)/$(DESIGN).def \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

FORCE:
