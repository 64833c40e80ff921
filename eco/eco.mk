# Revision 0x02: metal-only ECO on the 2.2 layout
# The patch goes onto a copy of the sources, whose synthesis is the netlist that equivalence compares with.
# The stages run on the 2.2 final DEF of this build: mapping check, connection, routing of the changed
# nets with every other net held, and the flow's final report and GDS steps. Each stage saves its DEF.

REV02          := $(BUILD)/rev02
REV02_SRC      := $(REV02)/src
REV02_PATCH    := eco/core_timeout.patch
REV02_MAP      := eco/spare_map.txt
REV02_RESULTS  := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/rev02_final
REV02_FINAL    := $(REV02)/final
SPARE_TAPS     := $(ORFS_RESULTS)/spare_taps.txt

# SHA-256 of the 2.2 final DEF that the release run release-2.2 signed off
BASE_DEF_SHA256 := ca273a754344cd5af5f689624595579c348750a268789e4deb71f043399ac888

.PHONY: eco-src eco-synth eco-base eco-map eco-connect eco-route eco-final eco-views eco-views-120 \
  eco-compare eco-image eco-test eco-signoff

# Patched sources
# The copy holds the committed tree without the build folder, and links its build folder to this one, so
# that the ECO configurations find both layouts by relative paths.
eco-src: $(REV02_SRC)/.patched

$(REV02)/src.sha256: FORCE
	$(call content_stamp,$(REV02_PATCH) $(shell git ls-files 2>/dev/null | grep -v '^build$$'))

$(REV02_SRC)/.patched: $(REV02)/src.sha256
	rm -rf $(REV02_SRC)
	mkdir -p $(REV02_SRC)
	git ls-files -z | grep -zv '^build$$' | tar -C $(PROJECT_ROOT) --null -T - -cf - | tar -C $(REV02_SRC) -xf -
	cd $(REV02_SRC) && patch -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/$(REV02_PATCH)
	ln -sfn $(BUILD) $(REV02_SRC)/build
	touch $@

# Synthesis of the patched RTL, into the ECO's own synthesis folder
eco-synth: $(REV02)/synth/$(DESIGN).v

$(REV02)/synth/$(DESIGN).v: $(REV02_SRC)/.patched
	$(MAKE) --no-print-directory -C $(REV02_SRC) synth BUILD=$(REV02)

# The base must be the released 2.2 layout
eco-base: $(REV02)/base.ok

$(REV02)/base.ok: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(FINAL_DIR)/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	  echo "eco-base: FAIL, the 2.2 final DEF has SHA-256 $$sum, release-2.2 signed off $(BASE_DEF_SHA256)"; exit 1; \
	fi
	@echo "eco-base: the 2.2 final DEF is release-2.2's ($(BASE_DEF_SHA256))"
	@touch $@

# The table against the 2.2 layout and the mapping rules; its output lists the changed nets
eco-map: $(REV02)/map/changed_nets.txt

$(REV02)/map/changed_nets.txt: $(REV02)/base.ok $(REV02_MAP) eco/check_map.py
	mkdir -p $(@D)
	python3 eco/check_map.py $(REV02_MAP) $(FINAL_DIR)/$(DESIGN).def $(SPARE_TAPS) > $@.part 2> $(@D)/check_map.log \
	  || { cat $(@D)/check_map.log; exit 1; }
	tail -n 2 $(@D)/check_map.log
	mv $@.part $@

# Stage 1: the table's pin changes, and the changed nets' wiring removed
eco-connect: $(REV02)/connect/$(DESIGN).def

$(REV02)/connect/$(DESIGN).def: $(REV02)/map/changed_nets.txt eco/connect.tcl
	mkdir -p $(@D)
	BASE_DEF=$(FINAL_DIR)/$(DESIGN).def MAP=$(REV02_MAP) CHANGED_NETS=$(@D)/changed_nets.txt PATCHED_DEF=$@.part \
	  $(LAYOUT_BATCH) eco/connect.tcl > $(@D)/connect.log 2>&1 || { tail -n 30 $(@D)/connect.log; rm -f $@.part; exit 1; }
	sed 's/\\//g' $(REV02)/map/changed_nets.txt | sort > $(@D)/table_nets.txt
	sed 's/\\//g' $(@D)/changed_nets.txt | sort | cmp -s - $(@D)/table_nets.txt \
	  || { echo "eco-connect: the changed nets differ from the table's"; rm -f $@.part; exit 1; }
	mv $@.part $@

# Stage 2: the changed nets routed on Metal1 to Metal4 with every other net held, and spliced back
# A violation of the router or of the antenna rule on a changed net stops the stage.
eco-route: $(REV02)/route/$(DESIGN).def

$(REV02)/route/$(DESIGN).def: $(REV02)/connect/$(DESIGN).def eco/hold_nets.py eco/route_changed.tcl eco/splice.py \
  eco/route_check.py eco/ndr_check.py
	mkdir -p $(@D)/reports
	python3 eco/hold_nets.py $< $(REV02)/connect/changed_nets.txt $(@D)/scratch.def > $(@D)/hold.log
	SCRATCH_DEF=$(@D)/scratch.def ROUTED_DEF=$(@D)/scratch_routed.def REPORT_DIR=$(@D)/reports \
	  CHANGED_NETS=$(REV02)/connect/changed_nets.txt \
	  $(LAYOUT_BATCH) eco/route_changed.tcl > $(@D)/route.log 2>&1 || { tail -n 30 $(@D)/route.log; exit 1; }
	python3 eco/route_check.py $(REV02)/connect/changed_nets.txt $(@D)/reports/route_drc.rpt $(@D)/reports/antenna_count.txt \
	  > $(@D)/route_check.txt || { cat $(@D)/route_check.txt; exit 1; }
	cat $(@D)/route_check.txt
	python3 eco/splice.py $< $(@D)/scratch_routed.def $(REV02)/connect/changed_nets.txt $@.part
	python3 eco/ndr_check.py $@.part $(REV02)/connect/changed_nets.txt > $(@D)/ndr_check.txt \
	  || { cat $(@D)/ndr_check.txt; exit 1; }
	cat $(@D)/ndr_check.txt
	mv $@.part $@

# Stage 3: final database, DEF, netlist, SDC and GDS, from the flow's last steps in a variant of their own
eco-final: $(REV02_FINAL)/$(DESIGN).gds

$(REV02_FINAL)/$(DESIGN).gds: $(REV02)/route/$(DESIGN).def eco/def_to_db.tcl
	rm -rf $@ $(REV02_RESULTS)
	mkdir -p $(REV02_RESULTS) $(REV02_FINAL)
	DEF=$< DB=$(REV02_RESULTS)/6_1_fill.odb $(LAYOUT_BATCH) eco/def_to_db.tcl > $(REV02_FINAL)/def_to_db.log 2>&1 \
	  || { tail -n 30 $(REV02_FINAL)/def_to_db.log; exit 1; }
	cp $(FINAL_DIR)/$(DESIGN).sdc $(REV02_RESULTS)/6_1_fill.sdc
	cp $(REV02_RESULTS)/6_1_fill.sdc $(REV02_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=rev02_final do-6_report do-gds > $(REV02_FINAL)/flow.log 2>&1 \
	  || { tail -n 30 $(REV02_FINAL)/flow.log; exit 1; }
	for kind in odb def v sdc; do cp $(REV02_RESULTS)/6_final.$$kind $(REV02_FINAL)/$(DESIGN).$$kind; done
	cp $(REV02_RESULTS)/6_final.gds $@

# Hand-off views of revision 0x02 at each grade, with the patched copy's constraints
$(eval $(call views_rules,eco-views,$(REV02_FINAL),$(REV02)/views,$(REV02)/views_sdc,$(REV02_SRC)/constraints))
$(eval $(call views_rules,eco-views-120,$(REV02_FINAL),$(REV02)/views_120,$(REV02)/views_sdc_120,$(REV02_SRC)/constraints))
$(REV02)/views_120/inputs.sha256 $(REV02)/views_120/$(DESIGN).lef: CORE_CLK_PERIOD_NS = 8.333
$(REV02)/views_120/inputs.sha256 $(REV02)/views_120/$(DESIGN).lef: ADC_CLK_PERIOD_NS = 31.25
$(REV02)/views/inputs.sha256 $(REV02)/views_120/inputs.sha256: $(REV02_SRC)/.patched

# Masks and nets that changed against 2.2
eco-compare: $(REV02)/compare/masks.txt

$(REV02)/compare/masks.txt: $(REV02_FINAL)/$(DESIGN).gds eco/compare_gds.py eco/compare_def.py
	mkdir -p $(@D)
	python3 eco/compare_def.py --map $(REV02_MAP) --report $(@D)/nets.txt $(FINAL_DIR)/$(DESIGN).def \
	  $(REV02_FINAL)/$(DESIGN).def > $(@D)/nets.log 2>&1 || { tail -n 30 $(@D)/nets.log; exit 1; }
	python3 eco/compare_gds.py --threads 4 --report $@.part $(FINAL_DIR)/$(DESIGN).gds $(REV02_FINAL)/$(DESIGN).gds \
	  > $(@D)/masks.log 2>&1 || { tail -n 40 $(@D)/masks.log; exit 1; }
	mv $@.part $@
	tail -n 2 $(@D)/nets.txt
	tail -n 5 $@

# Picture of revision 0x02 for the run record: the used spares and the rerouted nets over the free spares
eco-image: doc/images/rev02_spares.png

doc/images/rev02_spares.png: $(REV02)/compare/masks.txt scripts/marked_image.tcl scripts/png_palette.py
	cp $(REV02)/connect/changed_nets.txt $(REV02)/compare/net_list.txt
	awk '!/^#/ && NF && $$1 ~ /^spare_/ { print $$1 }' $(REV02_MAP) | sort -u > $(REV02)/compare/used_list.txt
	DEF=$(REV02_FINAL)/$(DESIGN).def IMAGE=$(REV02)/compare/rev02_spares.png USED_LIST=$(REV02)/compare/used_list.txt \
	  NET_LIST=$(REV02)/compare/net_list.txt AREA="1480 740 1860 920" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash scripts/marked_image.tcl > $(REV02)/compare/image.log 2>&1
	python3 scripts/png_palette.py $(REV02)/compare/rev02_spares.png $@

# Function checks of the patched copy, as the landing checks run them
eco-test: $(REV02_SRC)/.patched
	failed=0; \
	( cd $(REV02_SRC) && signoff run signoff/$(DESIGN)_eco.toml --only $(ECO_TEST_CHECKS) --out $(BUILD)/signoff/eco-test ) \
	  || failed=1; \
	( cd $(REV02_SRC) && signoff run signoff/$(DESIGN)_133_eco.toml --only design,bench --out $(BUILD)/signoff/eco-test_133 ) \
	  || failed=1; \
	exit $$failed

ECO_TEST_CHECKS ?= design,bench,coverage,mutants

# Sign-off of revision 0x02: both grades' configurations from the patched copy, started beside the 2.2
# configurations by the signoff target, then the project's own reports on the ECO layout (eco-reports)
ECO_SIGNOFF_INPUTS = eco-synth eco-final eco-views eco-views-120 eco-compare eco-image
ECO_SIGNOFF_GRADES = $(DESIGN)_eco:8.333:31.25 $(DESIGN)_133_eco:7.5:28.125
ECO_SIGNOFF_RUNS = \
	for grade in $(ECO_SIGNOFF_GRADES); do \
	  config=$${grade%%:*}; \
	  ( cd $(REV02_SRC) && signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	      --out $(BUILD)/signoff/$$config ) > $(BUILD)/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done;

# The project's own reports on the ECO layout at each grade's clocks, with the used spares counted apart:
# clock trees, reset release, leaf gates, the new paths and power by domain; then the floorplan and spare
# checks on the final DEF, scan shift through every chain and the four-state reset on the ECO netlist
ECO_USED   := $(REV02)/used_spares.txt
ECO_LAYOUT  = LAYOUT=$(REV02_FINAL)/$(DESIGN).def SPEF_DIR=$(REV02)/views/spef USED_SPARES=$(ECO_USED)

$(ECO_USED): $(REV02_MAP) eco/used_spares.py
	mkdir -p $(@D)
	python3 eco/used_spares.py $(REV02_MAP) -o $@

eco-reports: $(ECO_USED) $(REV02_SRC)/.patched
	mkdir -p $(REPORTS_DIR)
	failed=0; \
	for grade in $(ECO_SIGNOFF_GRADES); do \
	  config=$${grade%%:*}; periods=$${grade#*:}; core=$${periods%%:*}; adc=$${periods#*:}; \
	  mkdir -p $(REPORTS_DIR)/$$config; \
	  for report in clock_tree reset_release clock_gate; do \
	    $(ECO_LAYOUT) CORE_CLK_PERIOD_NS=$$core ADC_CLK_PERIOD_NS=$$adc REPORT=$(REPORTS_DIR)/$$config/$$report.rpt \
	      openroad -exit -no_init -no_splash scripts/$${report}_report.tcl || failed=1; \
	  done; \
	  $(ECO_LAYOUT) MAP=$(REV02_MAP) CORE_CLK_PERIOD_NS=$$core ADC_CLK_PERIOD_NS=$$adc \
	    REPORT=$(REPORTS_DIR)/$$config/new_paths.rpt openroad -exit -no_init -no_splash eco/new_paths.tcl || failed=1; \
	  python3 scripts/power_breakdown.py $(BUILD)/signoff/$$config --netlist $(REV02_FINAL)/$(DESIGN).v \
	    > $(REPORTS_DIR)/$$config/power_breakdown.txt || failed=1; \
	done; \
	USED_SPARES=$(ECO_USED) CHECK_STAGE=final CHECK_DEF=$(REV02_FINAL)/$(DESIGN).def $(CHECK_REGIONS) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl || failed=1; \
	USED_SPARES=$(ECO_USED) python3 scripts/check_spares.py check $(REV02_FINAL)/$(DESIGN).def $(SPARE_LIST) \
	  > $(REV02)/spares.log || failed=1; \
	tail -n 1 $(REV02)/spares.log; \
	USED_SPARES=$(ECO_USED) $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REV02_FINAL)/$(DESIGN).v \
	  SCAN_DIR=$(REV02)/scan || failed=1; \
	$(MAKE) --no-print-directory -C $(REV02_SRC) xprop-netlist XPROP_NETLIST=$(REV02_FINAL)/$(DESIGN).v \
	  XPROP_NETLIST_DIR=$(REV02)/xprop || failed=1; \
	exit $$failed

.PHONY: eco-reports
