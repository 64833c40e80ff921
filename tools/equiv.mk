# Equivalence of the placed netlist with the RTL

# The rules below expand the build folders as they are read, so this file is included after them.
ifeq ($(PLACE_DIR),)
$(error tools/equiv.mk is included before the build folders are set)
endif

EQUIV_DIR          := $(BUILD)/equiv
EQUIV_INPUTS       := $(EQUIV_DIR)/inputs
EQUIV_THREADS      := 4
EQUIV_WALL_SECONDS := 300

# Sources, clocks and macros as the part's design file lists them
design_json_list = $(shell python3 -c 'import json, sys; \
  print(" ".join(eval(sys.argv[2], {"d": json.load(open(sys.argv[1]))})))' $(PROJECT_ROOT)/$(DESIGN_JSON) '$(1)')
EQUIV_RTL    := $(addprefix $(PROJECT_ROOT)/,$(call design_json_list,d["files"]))
EQUIV_CLOCKS := $(call design_json_list,[clock["port"] for clock in d["clocks"]])
EQUIV_MACROS := $(call design_json_list,d["macros"])

EQUIV_LIBRARIES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Unknowns of the RTL that the reference may name
# Const stands for the x defaults that the reference gives case and if chains. Any other unknown
# stops the check until it has been read and added here.
EQUIV_KNOWN_X := Const

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))]

define equiv_job
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/placed_no_scan.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: $(call equiv_list,$(EQUIV_LIBRARIES))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call equiv_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_SECONDS)
max_reported_differences: 64
report_json: report.json
log_file: eqcheck.log
endef

.PHONY: equiv

$(EQUIV_INPUTS):
	mkdir -p $@

# Placed netlist, and a copy without the scan outputs
$(EQUIV_INPUTS)/placed.v $(EQUIV_INPUTS)/placed_no_scan.v &: $(PLACE_DIR)/$(DESIGN).def \
    $(PROJECT_ROOT)/scripts/export_netlist.tcl | $(EQUIV_INPUTS)
	rm -f $(EQUIV_INPUTS)/placed.v $(EQUIV_INPUTS)/placed_no_scan.v
	DB=$(ORFS_RESULTS)/3_place.odb NETLIST=$(EQUIV_INPUTS)/placed.v NETLIST_NO_SCAN=$(EQUIV_INPUTS)/placed_no_scan.v \
	  $(LAYOUT_BATCH) $(PROJECT_ROOT)/scripts/export_netlist.tcl > $(EQUIV_DIR)/export.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/export.log; rm -f $(EQUIV_INPUTS)/placed*.v; exit 1; }

# Reference from the RTL, without the scan outputs, which the RTL ties low
$(EQUIV_INPUTS)/reference.v: $(EQUIV_RTL) $(PROJECT_ROOT)/$(DESIGN_JSON) $(PROJECT_ROOT)/tools/equiv.mk | $(EQUIV_INPUTS)
	rm -f $@ $@.boxes
	$(SYNTH_TOOL) ref --top $(DESIGN) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
	  $(addprefix -D ,$(SYNTH_DEFINES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $@ $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/reference.log; rm -f $@ $@.boxes; exit 1; }

$(EQUIV_DIR)/job.yaml: $(PROJECT_ROOT)/tools/equiv.mk $(PROJECT_ROOT)/$(DESIGN_JSON) | $(EQUIV_INPUTS)
	$(file > $@,$(equiv_job))

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# the inputs one below. Exit 2 (no answer) fails as surely as 1.
equiv: $(EQUIV_INPUTS)/placed_no_scan.v $(EQUIV_INPUTS)/reference.v $(EQUIV_DIR)/job.yaml $(SYNTH_DIR)/$(DESIGN).v
	@test -f $(EQUIV_DIR)/findings.txt
	@unknown=$$(awk '$$1 ~ /^(x|z|undriven|full_case|parallel_case)$$/ { print $$2 }' $(EQUIV_DIR)/findings.txt \
	  | grep -vxF $(addprefix -e ,$(EQUIV_KNOWN_X))); \
	if [ -n "$$unknown" ]; then echo "unknowns of the RTL not yet reviewed for the check:" $$unknown; exit 1; fi
	rm -rf $(EQUIV_INPUTS)/stages $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
	  grep -h 'Verdict' $(EQUIV_DIR)/check.log || tail -n 20 $(EQUIV_DIR)/check.log; exit $$status
