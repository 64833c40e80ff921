# Simulation targets: scan shift on the final netlist, four-state reset check on the RTL

SIM_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_GOAL    := $(.DEFAULT_GOAL)
SIM_TOOL    ?= poppy
SIM_THREADS := 4
SIM_SEED    ?= 1
SIM_KIT      = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

# Kit models
SIM_CELL_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_DESIGN     := $(or $(DESIGN_JSON),design.json)
SIM_BUILD      := $(or $(BUILD),$(SIM_ROOT)/build)
SIM_PART_TOP   := $(or $(DESIGN),nueces_csc)
SIM_MACROS     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_ROOT)/$(SIM_DESIGN)"))["macros"]))')
SIM_SRAM_MODELS = $(foreach macro,$(SIM_MACROS),$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Four states from unknown, zero delay, pinned threads and seed
SIM_RUN = cd $(SIM_ROOT) && $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --seed $(SIM_SEED) \
  $(addprefix -D,$(SYNTH_DEFINES))

# Pass only on exit 0 together with the bench's own pass line: $(call sim_result,LOG,WORD)
sim_result = status=$$?; grep -E '^chain [0-9]+:|$(2)|ERROR' $(1) | head -n 40; \
  test $$status -eq 0 && grep -q '^$(2) PASS' $(1)

.PHONY: scan-shift xprop

# Scan shift through every chain
SCAN_DIR      = $(SIM_BUILD)/scan
SCAN_NETLIST ?= $(SIM_BUILD)/final/$(SIM_PART_TOP).v
SCAN_PLUSARGS = awk '!/^\#/ { printf "+length%d=%d +parity%d=%d ", $$1, $$2, $$1, $$3 }' $(SCAN_DIR)/chains.txt

scan-shift:
	@mkdir -p $(SCAN_DIR)
	python3 $(SIM_ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt \
	  --models $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) > $(SCAN_DIR)/chains.log
	$(SIM_RUN) --top scan_shift_tb $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(SCAN_NETLIST) tb/bench/scan_shift_tb.sv \
	  $$($(SCAN_PLUSARGS)) > $(SCAN_DIR)/sim.log 2>&1; \
	  $(call sim_result,$(SCAN_DIR)/sim.log,SCAN)

# Four-state reset check on the RTL of the part's design file
XPROP_DIR = $(SIM_BUILD)/xprop

xprop:
	@mkdir -p $(XPROP_DIR)
	cd $(SIM_ROOT) && python3 -c 'import json; design = json.load(open("$(SIM_DESIGN)")); \
	  print("\n".join(["+incdir+" + path for path in design["inc"]] + design["files"]))' > $(XPROP_DIR)/rtl.f
	$(SIM_RUN) --top xprop_tb $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) -f $(XPROP_DIR)/rtl.f tb/bench/xprop_tb.sv \
	  > $(XPROP_DIR)/sim.log 2>&1; \
	  $(call sim_result,$(XPROP_DIR)/sim.log,XPROP)

# Four-state reset check on a gate netlist, with the kit's cell models
XPROP_NETLIST     ?= $(SIM_BUILD)/final/$(SIM_PART_TOP).v
XPROP_NETLIST_DIR ?= $(SIM_BUILD)/xprop_netlist

.PHONY: xprop-netlist

xprop-netlist:
	@mkdir -p $(XPROP_NETLIST_DIR)
	$(SIM_RUN) --top xprop_tb $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(XPROP_NETLIST) tb/bench/xprop_tb.sv \
	  > $(XPROP_NETLIST_DIR)/sim.log 2>&1; \
	  $(call sim_result,$(XPROP_NETLIST_DIR)/sim.log,XPROP)

# The including Makefile keeps its own default goal, wherever the include stands.
.DEFAULT_GOAL := $(SIM_GOAL)
