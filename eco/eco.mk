# Metal-only ECO on the final layout of this build
# An ECO names its revision, its RTL and bench patch, its spare mapping table and the SHA-256 of the final DEF
# that its base release signed off, for example:
#   make eco-final METAL_ECO=rev04 METAL_ECO_PATCH=eco/rev04.patch METAL_ECO_MAP=eco/rev04_map.txt \
#     METAL_ECO_BASE_SHA256=<sum> METAL_ECO_IMAGE_AREA="x0 y0 x1 y1"
# Its sign-off configurations are signoff/$(DESIGN)_eco.toml and signoff/$(DESIGN)_133_eco.toml with a [frozen]
# table. Release 2.3 (revision 0x02) is the worked example, in its own commit. With no ECO named, none of
# these rules exists, and make signoff and make test run none of them.
METAL_ECO ?=

ifneq ($(METAL_ECO),)

ECO_BUILD          := $(BUILD)/$(METAL_ECO)
ECO_BUILD_SRC      := $(ECO_BUILD)/src
ECO_BUILD_PATCH    := $(METAL_ECO_PATCH)
ECO_BUILD_MAP      := $(METAL_ECO_MAP)
ECO_BUILD_RESULTS  := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/$(METAL_ECO)_final
ECO_BUILD_FINAL    := $(ECO_BUILD)/final
SPARE_TAPS     := $(ORFS_RESULTS)/spare_taps.txt
BASE_DEF_SHA256 := $(METAL_ECO_BASE_SHA256)

.PHONY: eco-src eco-synth eco-base eco-map eco-connect eco-route eco-final eco-views eco-views-120 \
  eco-compare eco-image eco-test

# Patched sources
# The copy holds the committed tree without the build folder, and links its build folder to this one, so
# that the ECO configurations find both layouts by relative paths.
eco-src: $(ECO_BUILD_SRC)/.patched

$(ECO_BUILD)/src.sha256: FORCE
	$(call content_stamp,$(ECO_BUILD_PATCH) $(shell git ls-files 2>/dev/null | grep -v '^build$$'))

$(ECO_BUILD_SRC)/.patched: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_BUILD_SRC)
	mkdir -p $(ECO_BUILD_SRC)
	git ls-files -z | grep -zv '^build$$' | tar -C $(PROJECT_ROOT) --null -T - -cf - | tar -C $(ECO_BUILD_SRC) -xf -
	cd $(ECO_BUILD_SRC) && patch -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/$(ECO_BUILD_PATCH)
	ln -sfn $(BUILD) $(ECO_BUILD_SRC)/build
	touch $@

# Synthesis of the patched RTL, into the ECO's own synthesis folder
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_BUILD_SRC) synth BUILD=$(ECO_BUILD)

# The base must be the released layout
eco-base: $(ECO_BUILD)/base.ok

$(ECO_BUILD)/base.ok: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(FINAL_DIR)/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	  echo "eco-base: FAIL, the base final DEF has SHA-256 $$sum, its release signed off $(BASE_DEF_SHA256)"; exit 1; \
	fi
	@echo "eco-base: the base final DEF is the signed-off one ($(BASE_DEF_SHA256))"
	@touch $@

# The table against the base layout and the mapping rules; its output lists the changed nets
eco-map: $(ECO_BUILD)/map/changed_nets.txt

$(ECO_BUILD)/map/changed_nets.txt: $(ECO_BUILD)/base.ok $(ECO_BUILD_MAP) eco/check_map.py
	mkdir -p $(@D)
	python3 eco/check_map.py $(ECO_BUILD_MAP) $(FINAL_DIR)/$(DESIGN).def $(SPARE_TAPS) > $@.part 2> $(@D)/check_map.log \
	  || { cat $(@D)/check_map.log; exit 1; }
	tail -n 2 $(@D)/check_map.log
	mv $@.part $@

# Stage 1: the table's pin changes, and the changed nets' wiring removed
eco-connect: $(ECO_BUILD)/connect/$(DESIGN).def

$(ECO_BUILD)/connect/$(DESIGN).def: $(ECO_BUILD)/map/changed_nets.txt eco/connect.tcl
	mkdir -p $(@D)
	BASE_DEF=$(FINAL_DIR)/$(DESIGN).def MAP=$(ECO_BUILD_MAP) CHANGED_NETS=$(@D)/changed_nets.txt PATCHED_DEF=$@.part \
	  $(LAYOUT_BATCH) eco/connect.tcl > $(@D)/connect.log 2>&1 || { tail -n 30 $(@D)/connect.log; rm -f $@.part; exit 1; }
	sed 's/\\//g' $(ECO_BUILD)/map/changed_nets.txt | sort > $(@D)/table_nets.txt
	sed 's/\\//g' $(@D)/changed_nets.txt | sort | cmp -s - $(@D)/table_nets.txt \
	  || { echo "eco-connect: the changed nets differ from the table's"; rm -f $@.part; exit 1; }
	mv $@.part $@

# Stage 2: the changed nets routed on Metal1 to Metal4 with every other net held, and spliced back
# A violation of the router or of the antenna rule on a changed net stops the stage.
eco-route: $(ECO_BUILD)/route/$(DESIGN).def

$(ECO_BUILD)/route/$(DESIGN).def: $(ECO_BUILD)/connect/$(DESIGN).def eco/hold_nets.py eco/route_changed.tcl eco/splice.py \
  eco/route_check.py eco/ndr_check.py
	mkdir -p $(@D)/reports
	python3 eco/hold_nets.py $< $(ECO_BUILD)/connect/changed_nets.txt $(@D)/scratch.def > $(@D)/hold.log
	SCRATCH_DEF=$(@D)/scratch.def ROUTED_DEF=$(@D)/scratch_routed.def REPORT_DIR=$(@D)/reports \
	  CHANGED_NETS=$(ECO_BUILD)/connect/changed_nets.txt \
	  $(LAYOUT_BATCH) eco/route_changed.tcl > $(@D)/route.log 2>&1 || { tail -n 30 $(@D)/route.log; exit 1; }
	python3 eco/route_check.py $(ECO_BUILD)/connect/changed_nets.txt $(@D)/reports/route_drc.rpt $(@D)/reports/antenna_count.txt \
	  > $(@D)/route_check.txt || { cat $(@D)/route_check.txt; exit 1; }
	cat $(@D)/route_check.txt
	python3 eco/splice.py $< $(@D)/scratch_routed.def $(ECO_BUILD)/connect/changed_nets.txt $@.part
	python3 eco/ndr_check.py $@.part $(ECO_BUILD)/connect/changed_nets.txt > $(@D)/ndr_check.txt \
	  || { cat $(@D)/ndr_check.txt; exit 1; }
	cat $(@D)/ndr_check.txt
	mv $@.part $@

# Stage 3: final database, DEF, netlist, SDC and GDS, from the flow's last steps in a variant of their own
eco-final: $(ECO_BUILD_FINAL)/$(DESIGN).gds

$(ECO_BUILD_FINAL)/$(DESIGN).gds: $(ECO_BUILD)/route/$(DESIGN).def eco/def_to_db.tcl
	rm -rf $@ $(ECO_BUILD_RESULTS)
	mkdir -p $(ECO_BUILD_RESULTS) $(ECO_BUILD_FINAL)
	DEF=$< DB=$(ECO_BUILD_RESULTS)/6_1_fill.odb $(LAYOUT_BATCH) eco/def_to_db.tcl > $(ECO_BUILD_FINAL)/def_to_db.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD_FINAL)/def_to_db.log; exit 1; }
	cp $(FINAL_DIR)/$(DESIGN).sdc $(ECO_BUILD_RESULTS)/6_1_fill.sdc
	cp $(ECO_BUILD_RESULTS)/6_1_fill.sdc $(ECO_BUILD_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_ECO)_final do-6_report do-gds > $(ECO_BUILD_FINAL)/flow.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD_FINAL)/flow.log; exit 1; }
	for kind in odb def v sdc; do cp $(ECO_BUILD_RESULTS)/6_final.$$kind $(ECO_BUILD_FINAL)/$(DESIGN).$$kind; done
	cp $(ECO_BUILD_RESULTS)/6_final.gds $@

# Hand-off views of the revision at each grade, with the patched copy's constraints
$(eval $(call views_rules,eco-views,$(ECO_BUILD_FINAL),$(ECO_BUILD)/views,$(ECO_BUILD)/views_sdc,$(ECO_BUILD_SRC)/constraints))
$(eval $(call views_rules,eco-views-120,$(ECO_BUILD_FINAL),$(ECO_BUILD)/views_120,$(ECO_BUILD)/views_sdc_120,$(ECO_BUILD_SRC)/constraints))
$(ECO_BUILD)/views_120/inputs.sha256 $(ECO_BUILD)/views_120/$(DESIGN).lef: CORE_CLK_PERIOD_NS = 8.333
$(ECO_BUILD)/views_120/inputs.sha256 $(ECO_BUILD)/views_120/$(DESIGN).lef: ADC_CLK_PERIOD_NS = 31.25
$(ECO_BUILD)/views/inputs.sha256 $(ECO_BUILD)/views_120/inputs.sha256: $(ECO_BUILD_SRC)/.patched

# Masks and nets that changed against the base
eco-compare: $(ECO_BUILD)/compare/masks.txt

$(ECO_BUILD)/compare/masks.txt: $(ECO_BUILD_FINAL)/$(DESIGN).gds eco/compare_gds.py eco/compare_def.py
	mkdir -p $(@D)
	python3 eco/compare_def.py --map $(ECO_BUILD_MAP) --report $(@D)/nets.txt $(FINAL_DIR)/$(DESIGN).def \
	  $(ECO_BUILD_FINAL)/$(DESIGN).def > $(@D)/nets.log 2>&1 || { tail -n 30 $(@D)/nets.log; exit 1; }
	python3 eco/compare_gds.py --threads 4 --report $@.part $(FINAL_DIR)/$(DESIGN).gds $(ECO_BUILD_FINAL)/$(DESIGN).gds \
	  > $(@D)/masks.log 2>&1 || { tail -n 40 $(@D)/masks.log; exit 1; }
	mv $@.part $@
	tail -n 2 $(@D)/nets.txt
	tail -n 5 $@

# Picture of the revision for the run record: the used spares and the rerouted nets over the free spares
eco-image: doc/images/$(METAL_ECO)_spares.png

doc/images/$(METAL_ECO)_spares.png: $(ECO_BUILD)/compare/masks.txt scripts/marked_image.tcl scripts/png_palette.py
	cp $(ECO_BUILD)/connect/changed_nets.txt $(ECO_BUILD)/compare/net_list.txt
	awk '!/^#/ && NF && $$1 ~ /^spare_/ { print $$1 }' $(ECO_BUILD_MAP) | sort -u > $(ECO_BUILD)/compare/used_list.txt
	DEF=$(ECO_BUILD_FINAL)/$(DESIGN).def IMAGE=$(ECO_BUILD)/compare/$(METAL_ECO)_spares.png USED_LIST=$(ECO_BUILD)/compare/used_list.txt \
	  NET_LIST=$(ECO_BUILD)/compare/net_list.txt AREA="$(METAL_ECO_IMAGE_AREA)" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash scripts/marked_image.tcl > $(ECO_BUILD)/compare/image.log 2>&1
	python3 scripts/png_palette.py $(ECO_BUILD)/compare/$(METAL_ECO)_spares.png $@

# Function checks of the patched copy, as the landing checks run them
eco-test: $(ECO_BUILD_SRC)/.patched
	failed=0; \
	( cd $(ECO_BUILD_SRC) && signoff run signoff/$(DESIGN)_eco.toml --only $(ECO_TEST_CHECKS) --out $(BUILD)/signoff/eco-test ) \
	  || failed=1; \
	( cd $(ECO_BUILD_SRC) && signoff run signoff/$(DESIGN)_133_eco.toml --only design,bench --out $(BUILD)/signoff/eco-test_133 ) \
	  || failed=1; \
	exit $$failed

ECO_TEST_CHECKS ?= design,bench,coverage,mutants

# Sign-off of the revision: both grades' configurations from the patched copy, then the project's own reports
# on the ECO layout (eco-reports)
ECO_SIGNOFF_INPUTS = eco-synth eco-final eco-views eco-views-120 eco-compare eco-image
ECO_SIGNOFF_GRADES = $(DESIGN)_eco:8.333:31.25 $(DESIGN)_133_eco:7.5:28.125
ECO_SIGNOFF_RUNS = \
	for grade in $(ECO_SIGNOFF_GRADES); do \
	  config=$${grade%%:*}; \
	  ( cd $(ECO_BUILD_SRC) && signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	      --out $(BUILD)/signoff/$$config ) > $(BUILD)/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done;

# The project's own reports on the ECO layout at each grade's clocks, with the used spares counted apart:
# clock trees, reset release, leaf gates, the new paths and power by domain; then the floorplan and spare
# checks on the final DEF, scan shift through every chain and the four-state reset on the ECO netlist
ECO_USED   := $(ECO_BUILD)/used_spares.txt
ECO_LAYOUT  = LAYOUT=$(ECO_BUILD_FINAL)/$(DESIGN).def SPEF_DIR=$(ECO_BUILD)/views/spef USED_SPARES=$(ECO_USED)

$(ECO_USED): $(ECO_BUILD_MAP) eco/used_spares.py
	mkdir -p $(@D)
	python3 eco/used_spares.py $(ECO_BUILD_MAP) -o $@

eco-reports: $(ECO_USED) $(ECO_BUILD_SRC)/.patched
	mkdir -p $(REPORTS_DIR)
	failed=0; \
	for grade in $(ECO_SIGNOFF_GRADES); do \
	  config=$${grade%%:*}; periods=$${grade#*:}; core=$${periods%%:*}; adc=$${periods#*:}; \
	  mkdir -p $(REPORTS_DIR)/$$config; \
	  for report in clock_tree reset_release clock_gate; do \
	    $(ECO_LAYOUT) CORE_CLK_PERIOD_NS=$$core ADC_CLK_PERIOD_NS=$$adc REPORT=$(REPORTS_DIR)/$$config/$$report.rpt \
	      openroad -exit -no_init -no_splash scripts/$${report}_report.tcl || failed=1; \
	  done; \
	  $(ECO_LAYOUT) MAP=$(ECO_BUILD_MAP) CORE_CLK_PERIOD_NS=$$core ADC_CLK_PERIOD_NS=$$adc \
	    REPORT=$(REPORTS_DIR)/$$config/new_paths.rpt openroad -exit -no_init -no_splash eco/new_paths.tcl || failed=1; \
	  python3 scripts/power_breakdown.py $(BUILD)/signoff/$$config --netlist $(ECO_BUILD_FINAL)/$(DESIGN).v \
	    > $(REPORTS_DIR)/$$config/power_breakdown.txt || failed=1; \
	done; \
	USED_SPARES=$(ECO_USED) CHECK_STAGE=final CHECK_DEF=$(ECO_BUILD_FINAL)/$(DESIGN).def $(CHECK_REGIONS) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl || failed=1; \
	USED_SPARES=$(ECO_USED) python3 scripts/check_spares.py check $(ECO_BUILD_FINAL)/$(DESIGN).def $(SPARE_LIST) \
	  > $(ECO_BUILD)/spares.log || failed=1; \
	tail -n 1 $(ECO_BUILD)/spares.log; \
	USED_SPARES=$(ECO_USED) $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_BUILD_FINAL)/$(DESIGN).v \
	  SCAN_DIR=$(ECO_BUILD)/scan || failed=1; \
	$(MAKE) --no-print-directory -C $(ECO_BUILD_SRC) xprop-netlist XPROP_NETLIST=$(ECO_BUILD_FINAL)/$(DESIGN).v \
	  XPROP_NETLIST_DIR=$(ECO_BUILD)/xprop || failed=1; \
	exit $$failed

.PHONY: eco-reports

endif
