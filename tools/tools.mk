# Tool commands for synthesis, layout, simulation and equivalence

THREADS := 8

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# synthesis: FILE_LIST SDC NETLIST REPORT_DIR
# The part's top, defines and macros come from the Makefile. The netlist does not depend on the thread count.
SYNTH_CMD = SYNTH_TOP=$(DESIGN) SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_MACROS="$(SRAM_MACROS)" \
  SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl

# layout tool in batch, for database exports between stages
LAYOUT_BATCH = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# clock tree options of the layout tool, added to the flow's CTS_ARGS
# Unbounded, its tree builder spends skew on data paths, which the 0.6 ns per-domain budget can't take.
CTS_TOOL_ARGS := -max_skew 0.3

# Every tool on the path, or the build stops here
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
