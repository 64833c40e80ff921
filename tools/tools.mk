# Tool commands for synthesis, layout, simulation and equivalence

THREADS := 8

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# synthesis: FILE_LIST SDC NETLIST REPORT_DIR
SYNTH_CMD = $(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl

# layout tool in batch, for database exports between stages
LAYOUT_BATCH = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)
