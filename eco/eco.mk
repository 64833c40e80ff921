# Band-enable ECO on the routed 1.0 database
# The patch goes onto a copy of the sources, whose synthesis gives the new cones. The stages run on the
# 1.0 final database and each saves a database: insertion and placement, repair with global route, and
# detailed route with fill. The final GDS, the views and sign-off follow as for 1.0.

ECO_NAME    := band_enable
ECO_BUILD   := $(BUILD)/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCH   := eco/$(ECO_NAME).patch
ECO_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/$(ECO_NAME)
ECO_FINAL_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/$(ECO_NAME)_final
ECO_STAGE    = $(ORFS) FLOW_VARIANT=$(ECO_NAME) run ECO_CONES=$(ECO_BUILD)/cones/cones.tcl

SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eco-src eco-synth eco-cones eco-insert eco-grt eco-route eco-fix eco-final eco-views eco-test eco-signoff \
  eco-frozen-table eco-frozen-check eco-image

# Patched sources
# The copy holds the committed tree as it stands, without the build folder, and links its own build
# folder to this one, so that the sign-off configuration finds both layouts by relative paths.
eco-src: $(ECO_SRC)/.patched

$(ECO_BUILD)/src.sha256: FORCE
	$(call content_stamp,$(ECO_PATCH) $(shell git ls-files 2>/dev/null | grep -v '^build$$'))

$(ECO_SRC)/.patched: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -C $(PROJECT_ROOT) --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO_SRC) -xf -
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/$(ECO_PATCH)
	ln -sfn $(BUILD) $(ECO_SRC)/build
	touch $@

# Synthesis of the patched RTL
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth BUILD=$(ECO_BUILD)

# Changed and new endpoints, and their cones
eco-cones: $(ECO_BUILD)/cones/cones.tcl

$(ECO_BUILD)/cones/cones.tcl: $(SYNTH_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).gds $(ECO_BUILD)/synth/$(DESIGN).v eco/cones.py
	mkdir -p $(@D)
	python3 eco/cones.py $(SYNTH_DIR)/$(DESIGN).v $(ECO_BUILD)/synth/$(DESIGN).v \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS) \
	  --base $(FINAL_DIR)/$(DESIGN).v --tcl $@.part --report $(@D)/cones.txt
	mv $@.part $@

# Stage 1: cones into the 1.0 database, dead logic swept, new registers on clock trees and scan chains,
# new cells placed with every other cell held
# The flow reads the patched constraints, with the port budgets counted from the built trees.
eco-insert: $(ECO_BUILD)/insert/$(DESIGN).def

$(ECO_BUILD)/insert/$(DESIGN).def: $(FINAL_DIR)/$(DESIGN).gds $(ECO_BUILD)/cones/cones.tcl eco/insert.tcl
	mkdir -p $(@D) $(ECO_RESULTS)
	cp $(FINAL_DIR)/$(DESIGN).odb $(ECO_RESULTS)/eco_0_base.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(ECO_SRC)/constraints/flow.sdc > $(ECO_RESULTS)/eco_0_base.sdc
	ECO_IN=eco_0_base ECO_OUT=$(ECO_RESULTS)/eco_1_insert ECO_REPORT=$(@D)/insert.txt ECO_NETS=$(@D)/changed_nets.txt \
	  $(ECO_STAGE) RUN_SCRIPT=$(PROJECT_ROOT)/eco/insert.tcl RUN_LOG_NAME_STEM=eco_1_insert > $(@D)/flow.log 2>&1 \
	  || { tail -n 30 $(@D)/flow.log; exit 1; }
	head -n 12 $(@D)/insert.txt
	DB=$(ECO_RESULTS)/eco_1_insert.odb DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(@D)/export.log 2>&1

# Stage 2: repair of what the change broke, and global route of the changed nets
# Detailed routing starts only from a global route without overflow.
eco-grt: $(ECO_BUILD)/grt/$(DESIGN).def

$(ECO_BUILD)/grt/$(DESIGN).def: $(ECO_BUILD)/insert/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN).lef eco/repair.tcl eco/spef_without.py \
  flow/fastroute.tcl
	mkdir -p $(@D)/spef
	for name in slow_1p08V_125C fast_1p32V_m40C; do \
	  python3 eco/spef_without.py $(VIEWS_DIR)/spef/$$name.spef $(ECO_BUILD)/insert/changed_nets.txt $(@D)/spef/$$name.spef \
	    || exit 1; \
	done
	ECO_IN=eco_1_insert ECO_OUT=$(ECO_RESULTS)/eco_2_grt ECO_REPORT=$(@D)/repair.txt ECO_SPEF_DIR=$(@D)/spef \
	  $(ECO_STAGE) RUN_SCRIPT=$(PROJECT_ROOT)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_2_grt > $(@D)/flow.log 2>&1 \
	  || { tail -n 30 $(@D)/flow.log; exit 1; }
	cat $(@D)/repair.txt
	DB=$(ECO_RESULTS)/eco_2_grt.odb DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(@D)/export.log 2>&1

# Stage 3: detailed route of the changed nets, antenna repair, fill and supplies
eco-route: $(ECO_BUILD)/route/$(DESIGN).def

$(ECO_BUILD)/route/$(DESIGN).def: $(ECO_BUILD)/grt/$(DESIGN).def eco/route.tcl
	mkdir -p $(@D)
	ECO_IN=eco_2_grt ECO_OUT=$(ECO_RESULTS)/eco_3_route ECO_REPORT=$(@D)/route.txt \
	  $(ECO_STAGE) RUN_SCRIPT=$(PROJECT_ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route > $(@D)/flow.log 2>&1 \
	  || { tail -n 30 $(@D)/flow.log; exit 1; }
	cat $(@D)/route.txt
	DB=$(ECO_RESULTS)/eco_3_route.odb DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(@D)/export.log 2>&1

# Stage 4: last repairs on the routed ECO layout, timed on its extraction
eco-fix: $(ECO_BUILD)/fix/$(DESIGN).def

$(ECO_BUILD)/fix/$(DESIGN).def: $(ECO_BUILD)/route/$(DESIGN).def eco/fix.tcl
	mkdir -p $(@D)
	ECO_IN=eco_3_route ECO_OUT=$(ECO_RESULTS)/eco_4_fix ECO_REPORT=$(@D)/fix.txt \
	  $(ECO_STAGE) RUN_SCRIPT=$(PROJECT_ROOT)/eco/fix.tcl RUN_LOG_NAME_STEM=eco_4_fix > $(@D)/flow.log 2>&1 \
	  || { tail -n 30 $(@D)/flow.log; exit 1; }
	cat $(@D)/fix.txt
	DB=$(ECO_RESULTS)/eco_4_fix.odb DEF=$@ $(LAYOUT_BATCH) scripts/export_def.tcl > $(@D)/export.log 2>&1

# Final database, DEF, netlist, SDC and GDS of the ECO layout
ECO_FINAL := $(ECO_BUILD)/final

eco-final: $(ECO_FINAL)/$(DESIGN).gds

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_BUILD)/fix/$(DESIGN).def
	rm -rf $@ $(ECO_FINAL_RESULTS)
	mkdir -p $(ECO_FINAL_RESULTS) $(ECO_FINAL)
	cp $(ECO_RESULTS)/eco_4_fix.odb $(ECO_FINAL_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_4_fix.sdc $(ECO_FINAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_FINAL_RESULTS)/6_1_fill.sdc $(ECO_FINAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_NAME)_final do-6_report do-gds > $(ECO_FINAL)/flow.log 2>&1 \
	  || { tail -n 30 $(ECO_FINAL)/flow.log; exit 1; }
	cp $(ECO_FINAL_RESULTS)/6_final.odb $(ECO_FINAL)/$(DESIGN).odb
	cp $(ECO_FINAL_RESULTS)/6_final.def $(ECO_FINAL)/$(DESIGN).def
	cp $(ECO_FINAL_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	cp $(ECO_FINAL_RESULTS)/6_final.sdc $(ECO_FINAL)/$(DESIGN).sdc
	cp $(ECO_FINAL_RESULTS)/6_final.gds $@

# The [frozen] table of the ECO's sign-off configuration, from the stages' reports
# eco-frozen-table rewrites the committed table; eco-frozen-check fails when the stages no longer give it.
ECO_FROZEN       := signoff/$(DESIGN)_eco.frozen.toml
ECO_FROZEN_INPUT  = $(FINAL_DIR)/$(DESIGN).def $(ECO_BUILD)/cones/cones.txt $(ECO_BUILD)/insert/insert.txt \
  $(ECO_BUILD)/grt/repair.txt $(ECO_BUILD)/fix/fix.txt

eco-frozen-table: $(ECO_BUILD)/fix/$(DESIGN).def
	python3 eco/frozen_table.py $(ECO_FROZEN_INPUT) --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/fix/$(DESIGN).def
	python3 eco/frozen_table.py $(ECO_FROZEN_INPUT) --out $(ECO_BUILD)/frozen.toml
	diff -u $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml || { echo "eco-frozen-check: FAIL, $(ECO_FROZEN) differs from the stages' reports"; exit 1; }
	@echo "eco-frozen-check: PASS"

# Picture of the routed ECO layout
eco-image: doc/images/layout_eco.png

doc/images/layout_eco.png: $(ECO_FINAL)/$(DESIGN).gds scripts/placed_image.tcl scripts/png_palette.py
	DEF=$(ECO_FINAL)/$(DESIGN).def IMAGE=$(ECO_FINAL)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/placed_image.tcl > $(ECO_FINAL)/image.log 2>&1
	python3 scripts/png_palette.py $(ECO_FINAL)/layout.png $@

# Hand-off views of the ECO layout, with the patched constraints
$(eval $(call views_rules,eco-views,$(ECO_FINAL),$(ECO_BUILD)/views,$(ECO_BUILD)/views_sdc,$(ECO_SRC)/constraints))

# Bench of the patched copy, as the landing checks run it
eco-test: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && signoff run signoff/$(DESIGN)_eco.toml --only design,bench --out $(BUILD)/signoff/eco-test

# Sign-off of the ECO layout and the project's own reports on it
ECO_LAYOUT = LAYOUT=$(ECO_FINAL)/$(DESIGN).def SPEF_DIR=$(ECO_BUILD)/views/spef

eco-signoff: eco-final eco-views
	mkdir -p $(ECO_BUILD)/reports
	failed=0; \
	$(MAKE) --no-print-directory eco-frozen-check || failed=1; \
	( cd $(ECO_SRC) && signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$(DESIGN)-eco ) || failed=1; \
	$(ECO_LAYOUT) REPORT=$(ECO_BUILD)/reports/clock_tree.rpt \
	  openroad -exit -no_init -no_splash scripts/clock_tree_report.tcl || failed=1; \
	$(ECO_LAYOUT) REPORT=$(ECO_BUILD)/reports/reset_release.rpt \
	  openroad -exit -no_init -no_splash scripts/reset_release_report.tcl || failed=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v SCAN_DIR=$(ECO_BUILD)/scan || failed=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) xprop || failed=1; \
	exit $$failed
