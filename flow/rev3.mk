# Revision 3 of the register map, in metal only on E7 with the spared partition

REV3 := build/kvs_rev3
REV3_SRC := build/rev3/src
REV3_STAMPS := $(REV3)/stamps
REV3_LOGS := $(REV3)/logs
REV3_REPORTS := $(REV3)/reports

# Revision 2's patches, then revision 3's: testbench and model, then RTL
REV3_PATCHES := $(ECO_PATCHES) eco/rev3_bench.patch eco/rev3_rtl.patch

$(REV3_STAMPS)/sources.hash: $(ECO_BASE_FILES) $(REV3_PATCHES) FORCE
	$(call content_stamp,$(ECO_BASE_FILES) $(REV3_PATCHES),$(REV3_PATCHES))

$(REV3_SRC)/applied: $(REV3_STAMPS)/sources.hash
	@echo "rev3: patched copy in $(REV3_SRC)"
	@rm -rf $(REV3_SRC)
	@mkdir -p $(REV3_SRC)
	@cp -r rtl tb model $(REV3_SRC)/
	@for patch in $(REV3_PATCHES); do \
	  echo "rev3: apply $$patch"; \
	  patch -d $(REV3_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@cp $(REV3_STAMPS)/sources.hash $@

rev3-sources: $(REV3_SRC)/applied

.PHONY: rev3-sources

# ----------------------------------------------------------------------------
# Synthesis of the patched copy by the top's own script, and onto the spare types alone

# Synthesis follows the RTL's content, so a change of the bench patch alone leaves it.
REV3_RTL := $(addprefix $(REV3_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/kvs.json"))["files"]))'))
$(REV3_RTL): $(REV3_SRC)/applied ;
REV3_SYNTH_INPUTS := $(REV3_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(PARTITION_LEF) $(PARTITION_BUDGET_LIB) tools/tools.mk
$(REV3_STAMPS)/synth.hash: $(REV3_SYNTH_INPUTS) FORCE
	$(call content_stamp,$(REV3_SYNTH_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(THREADS))

$(REV3)/synth.v: $(REV3_STAMPS)/synth.hash
	@echo "synth: kvs_rev3, the patched copy"
	$(call logged,$(REV3_LOGS)/synth.log,env DESIGN=kvs OUT_DIR=$(REV3) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) MACRO_LIBS="$(PARTITION_BUDGET_LIB)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILES="$(REV3_RTL)" BLACKBOXES=kvs_bank RESET_INPUTS="rst_n presetn" SDC_FILE=$(TOP_SDC) \
	  SDC_HELPER_DIR=$(SDC_HELPER_DIR) STAGES_DIR=$(REV3)/stages $(SYNTH) $(SYNTH_SCRIPT))
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(REV3_LOGS)/synth.log | sed 's/^/synth: /'

# The same copy mapped onto the spine's spare types, whose cones the stage copies onto spare instances
REV3_SPARE_SYNTH := $(REV3)/spare_synth
$(REV3_STAMPS)/spare_synth.hash: $(REV3_SYNTH_INPUTS) FORCE
	$(call content_stamp,$(REV3_SYNTH_INPUTS),$(VT_FLAVOURS) $(ECO_SPARE_TYPES) $(THREADS))

$(REV3_SPARE_SYNTH)/synth.v: $(REV3_STAMPS)/spare_synth.hash
	@echo "synth: kvs_rev3 on the spare types"
	@mkdir -p $(@D)
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import liberty; \
	  cells = liberty.read_cells(liberty.library_files("$(PLATFORM_DIR)", "$(VT_FLAVOURS)".split())); \
	  print(" ".join(sorted(name for name in cells if name not in "$(ECO_SPARE_TYPES)".split())))' \
	  > $(@D)/dont_use.txt
	$(call logged,$(REV3_LOGS)/spare_synth.log,env DESIGN=kvs OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) MACRO_LIBS="$(PARTITION_BUDGET_LIB)" \
	  DONT_USE_CELLS="$$(cat $(@D)/dont_use.txt)" RTL_FILES="$(REV3_RTL)" BLACKBOXES=kvs_bank \
	  RESET_INPUTS="rst_n presetn" SDC_FILE=$(TOP_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) STAGES_DIR=$(@D)/stages \
	  $(SYNTH) $(SYNTH_SCRIPT))
	@grep -h "^cells\|^registers" $(REV3_LOGS)/spare_synth.log | sed 's/^/synth: /'

rev3-synth: $(REV3)/synth.v $(REV3_SPARE_SYNTH)/synth.v

.PHONY: rev3-synth

# ----------------------------------------------------------------------------
# The start: E7 with the spared partition, checked against the sums of release run S7

REV3_ENV = $(TOP_LATE_ENV) BUILD_DIR=$(REV3) START_DIR=$(ECO) PARTITION_VIEWS=$(SPARED_VIEWS) \
  MACRO_LEFS=$(SPARED_VIEWS)/kvs_bank.lef MACRO_LIBS=$(SPARED_VIEWS)/kvs_bank_SS.lib

$(REV3_STAMPS)/start.ok: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(SPARED)/final.def $(SPARED)/final.v \
  eco/rev3_start.sha256
	@echo "rev3: start against E7 and P4 of run S7"
	@mkdir -p $(@D)
	@sha256sum --check eco/rev3_start.sha256 || { echo "FAIL: the start is not E7 with P4 bit for bit"; exit 1; }
	@cp eco/rev3_start.sha256 $@

# Registers whose cone the change alters, proved against E7's own netlist, and the gates to copy
# The test inputs are held at their functional values and the scan outputs left out, as synthesis has no scan.
REV3_CONES_INPUTS := $(REV3_SPARE_SYNTH)/synth.v $(ECO)/final.v $(REV3_STAMPS)/start.ok scripts/metal_cones.py \
  scripts/eco_cones.py scripts/netlist.py scripts/liberty.py
$(REV3)/change.tcl: $(REV3_CONES_INPUTS)
	@echo "rev3: changed cones against E7"
	$(call logged,$(REV3_LOGS)/cones.log,python3 scripts/metal_cones.py --inverter INVx1_ASAP7_75t_R \
	  --hold scan_en=0 --hold test_mode=0 \
	  --inserted 'scan_out*' --old $(ECO)/final.v --new $(REV3_SPARE_SYNTH)/synth.v --layout $(ECO)/final.v \
	  --platform-dir $(PLATFORM_DIR) --flavours "$(VT_FLAVOURS)" --block-lef $(SPARED_VIEWS)/kvs_bank.lef \
	  --block-lef $(MACRO_LEFS) --out $(REV3)/change.json --tcl-out $@)
	@grep -h "endpoints\|changed:\|new:.*/D\|taken over\|to copy\|complement:\| gate " $(REV3_LOGS)/cones.log

# Spares for every new gate and register, nearest first, timed on E7's wires with the spared partition at SS
# Trials of the whole change, each routed and timed at SS with the taps of those before it, name the nets that
# they take past the slew limit, and the assignment then gives each of them a spare buffer of its own. The trials
# end with the first one that passes, or after REV3_TRIAL_ROUNDS.
REV3_TRIAL := $(REV3)/trial
REV3_ASSIGN_INPUTS := $(REV3)/change.tcl $(REV3_STAMPS)/start.ok $(SPARED_TOP)/reports/final.summary \
  flow/kvs_rev3/assign.tcl flow/kvs_rev3/settings.tcl flow/kvs/settings.tcl flow/common/platform.tcl
REV3_ASSIGN_ENV = $(REV3_ENV) CORNER=SS START_DB=$(ECO)/final.odb START_SPEF=$(SPARED_TOP)/final_SS_func.spef \
  CHANGE_TCL=$(REV3)/change.tcl

REV3_TRIAL_ROUNDS := 3
$(REV3_TRIAL)/trials.txt: $(REV3_ASSIGN_INPUTS) flow/kvs_rev3/edit.tcl
	@echo "rev3: trials of the change"
	@rm -rf $(REV3_TRIAL) && mkdir -p $(REV3_TRIAL)
	@assignments=""; pins=""; \
	for round in $$(seq 1 $(REV3_TRIAL_ROUNDS)); do \
	  dir=$(REV3_TRIAL)/$$round; mkdir -p $$dir/logs $$dir/reports; \
	  env $(REV3_ASSIGN_ENV) REPORT_DIR=$$dir/reports TRIAL_ASSIGNMENTS="$$assignments" TRIAL_PINS="$$pins" \
	    ASSIGNMENT_TCL=$$dir/assignment.tcl $(PNR) flow/kvs_rev3/assign.tcl > $$dir/logs/assign.log 2>&1 \
	    || { tail -20 $$dir/logs/assign.log; echo "FAIL: see $$dir/logs/assign.log"; exit 1; }; \
	  env $(REV3_ENV) BUILD_DIR=$$dir CHANGE_TCL=$(REV3)/change.tcl ASSIGNMENT_TCL=$$dir/assignment.tcl \
	    $(PNR) flow/kvs_rev3/edit.tcl > $$dir/logs/edit.log 2>&1 \
	    || { tail -20 $$dir/logs/edit.log; echo "FAIL: see $$dir/logs/edit.log"; exit 1; }; \
	  env $(REV3_ENV) ECO_DIR=$$dir TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef PNR_COMMAND="$(PNR)" \
	    LONG_NETS=/dev/null bash flow/kvs_eco/route.sh > $$dir/logs/route.log 2>&1 \
	    || { tail -20 $$dir/logs/route.log; echo "FAIL: see $$dir/logs/route.log"; exit 1; }; \
	  env $(REV3_ENV) BUILD_DIR=$$dir $(PNR) flow/kvs_eco/finish.tcl > $$dir/logs/finish.log 2>&1 \
	    || { tail -20 $$dir/logs/finish.log; echo "FAIL: see $$dir/logs/finish.log"; exit 1; }; \
	  env $(REV3_ENV) BUILD_DIR=$$dir CORNER=SS MODE=func SDC_FILE=$(TOP_SDC) MACRO_LIBS=$(SPARED_VIEWS)/kvs_bank_SS.lib \
	    $(PNR) flow/kvs/final.tcl > $$dir/logs/final_SS_func.log 2>&1 \
	    || { tail -20 $$dir/logs/final_SS_func.log; echo "FAIL: see $$dir/logs/final_SS_func.log"; exit 1; }; \
	  test -s $$dir/reports/final_SS_func.limits.rpt || { echo "FAIL: trial $$round wrote no limits report"; exit 1; }; \
	  awk '/VIOLATED/ && /^[^ ]+\/[^ ]+ / { print $$1 }' $$dir/reports/final_SS_func.limits.rpt | sort -u > $$dir/slew_pins.txt; \
	  printf "trial %s: %s taps, %s, %s pins over the slew limit\n" $$round \
	    "$$(grep -h '^assign: tap' $$dir/logs/assign.log | wc -l)" \
	    "$$(grep -h '^final_SS_func' $$dir/logs/final_SS_func.log | sed 's/final_SS_func: //')" \
	    "$$(wc -l < $$dir/slew_pins.txt)"; \
	  assignments="$$assignments $$dir/assignment.tcl"; pins="$$pins $$dir/slew_pins.txt"; \
	  if [ ! -s $$dir/slew_pins.txt ]; then break; fi; \
	done; \
	echo "$$assignments" > $@.assignments; echo "$$pins" > $@.pins; cp $@.pins $@

$(REV3)/assignment.tcl: $(REV3_TRIAL)/trials.txt
	@echo "rev3: spare assignment"
	$(call logged,$(REV3_LOGS)/assign.log,env $(REV3_ASSIGN_ENV) REPORT_DIR=$(REV3_REPORTS) \
	  TRIAL_PINS="$$(cat $(REV3_TRIAL)/trials.txt.pins)" TRIAL_ASSIGNMENTS="$$(cat $(REV3_TRIAL)/trials.txt.assignments)" \
	  ASSIGNMENT_TCL=$@ $(PNR) flow/kvs_rev3/assign.tcl)
	@grep -h "^assign:" $(REV3_LOGS)/assign.log | grep -v "keeps 35"

rev3-assign: $(REV3)/assignment.tcl
	@column -t -s "$$(printf '\t')" $(REV3_REPORTS)/assignment_clusters.tsv

# ----------------------------------------------------------------------------
# Edit by connections only, routing of the changed nets with every other wire held, and the checks

REV3_EDIT_INPUTS := $(REV3)/assignment.tcl $(REV3)/change.tcl flow/kvs_rev3/edit.tcl flow/kvs_rev3/settings.tcl \
  flow/kvs/settings.tcl
$(REV3)/edit.odb: $(REV3_EDIT_INPUTS)
	@echo "rev3: edit of E7 by connections"
	$(call logged,$(REV3_LOGS)/edit.log,env $(REV3_ENV) CHANGE_TCL=$(REV3)/change.tcl ASSIGNMENT_TCL=$(REV3)/assignment.tcl \
	  $(PNR) flow/kvs_rev3/edit.tcl)
	@grep -h "^edit:" $(REV3_LOGS)/edit.log | grep -v "left without a load\|now from the new cone"

REV3_ROUTE_INPUTS := $(REV3)/edit.odb scripts/def_hold.py scripts/metal_check.py flow/kvs_eco/route.sh \
  flow/kvs_eco/route_changed.tcl flow/kvs_eco/finish.tcl flow/kvs_eco/settings.tcl $(TOP_COMMON)
$(REV3)/final.odb: $(REV3_ROUTE_INPUTS)
	@echo "rev3: route of the changed nets"
	@mkdir -p $(REV3_LOGS)
	@env $(REV3_ENV) ECO_DIR=$(REV3) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef PNR_COMMAND="$(PNR)" \
	  LONG_NETS=/dev/null bash flow/kvs_eco/route.sh
	$(call logged,$(REV3_LOGS)/finish.log,env $(REV3_ENV) $(PNR) flow/kvs_eco/finish.tcl)
	@grep -h "^finish:" $(REV3_LOGS)/finish.log
	@echo "rev3: cells against E7"
	$(call logged,$(REV3_LOGS)/cells.log,python3 scripts/metal_check.py cells --start $(ECO)/final.def \
	  --changed $(REV3)/final.def --report $(REV3_REPORTS)/cells.tsv)
	@tail -2 $(REV3_LOGS)/cells.log
	@echo "rev3: wiring against E7"
	@cat $(REV3_REPORTS)/eco_nets.txt $(REV3_REPORTS)/eco_removed_nets.txt > $(REV3_REPORTS)/eco_changed_nets.txt
	$(call logged,$(REV3_LOGS)/compare.log,python3 scripts/def_hold.py compare $(ECO)/final.def $(REV3)/final.def \
	  --nets $(REV3_REPORTS)/eco_changed_nets.txt)
	@tail -3 $(REV3_LOGS)/compare.log

rev3-route: $(REV3)/final.odb

.PHONY: rev3-assign rev3-route

# ----------------------------------------------------------------------------
# Timing of the change with the spared partition's views, one corner a session, in both modes

REV3_FINAL_INPUTS := $(REV3)/final.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) \
  $(foreach corner,$(CORNERS),$(SPARED_VIEWS)/kvs_bank_$(corner).lib) $(SPARED_VIEWS)/kvs_bank.lef \
  flow/common/reports.tcl flow/kvs/clock_report.tcl flow/kvs/final.tcl flow/kvs_rev3/change_paths.tcl
$(REV3_STAMPS)/final.hash: $(REV3_FINAL_INPUTS) FORCE
	$(call content_stamp,$(REV3_FINAL_INPUTS),$(REV3_ENV) $(TOP_FINAL_RUNS))

$(REV3_REPORTS)/final.summary: $(REV3_STAMPS)/final.hash
	@rm -f $@
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  sdc=$$([ $$mode = func ] && echo $(TOP_SDC) || echo $(TOP_SHIFT_SDC)); \
	  echo "final: kvs_rev3 in $$mode mode at $$corner"; \
	  env $(REV3_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc MACRO_LIBS=$(SPARED_VIEWS)/kvs_bank_$$corner.lib \
	    $(PNR) flow/kvs/final.tcl > $(REV3_LOGS)/final_$${corner}_$$mode.log 2>&1 \
	    || { tail -40 $(REV3_LOGS)/final_$${corner}_$$mode.log; echo "FAIL: see $(REV3_LOGS)/final_$${corner}_$$mode.log"; exit 1; }; \
	  grep -h "^final_\|^clock:" $(REV3_LOGS)/final_$${corner}_$$mode.log; \
	done
	@for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  sdc=$$([ $$mode = func ] && echo $(TOP_SDC) || echo $(TOP_SHIFT_SDC)); \
	  env $(REV3_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc MACRO_LIBS=$(SPARED_VIEWS)/kvs_bank_$$corner.lib \
	    USED_SPARES=$(REV3_REPORTS)/used_spares.txt PATHS_OUT=$(REV3_REPORTS)/change_paths_$${corner}_$$mode.rpt \
	    $(PNR) flow/kvs_rev3/change_paths.tcl > $(REV3_LOGS)/change_paths_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(REV3_LOGS)/change_paths_$${corner}_$$mode.log; echo "FAIL: see $(REV3_LOGS)/change_paths_$${corner}_$$mode.log"; exit 1; }; \
	  grep -h "^change paths:" $(REV3_LOGS)/change_paths_$${corner}_$$mode.log; \
	done
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; sed "s/^/$$mode $$corner /" $(REV3_REPORTS)/final_$${corner}_$$mode.summary; \
	done > $@

# Spread of the routed partition clock pins at SS against E7's 7.7 ps and 2 ps more
REV3_SPREAD_LIMIT_PS ?= 9.7
rev3-spread: $(REV3_REPORTS)/final.summary
	@python3 scripts/metal_check.py spread --report $(REV3_REPORTS)/final_SS_func.clock_pins.rpt \
	  --limit $(REV3_SPREAD_LIMIT_PS) --pins 8 | tail -2

# Clock arrivals of E7's registers before and after the change, at SS and FF
REV3_ARRIVALS := $(REV3)/arrivals
rev3-arrivals: $(REV3_REPORTS)/final.summary $(SPARED_TOP)/reports/final.summary
	@mkdir -p $(REV3_ARRIVALS)
	@for layout in $(SPARED_TOP) $(REV3); do \
	  for corner in SS FF; do \
	    name=$$(basename $$layout)_$$corner; \
	    env $(REV3_ENV) BUILD_DIR=$$layout CORNER=$$corner SDC_FILE=$(TOP_SDC) \
	      MACRO_LIBS=$(SPARED_VIEWS)/kvs_bank_$$corner.lib ARRIVALS_OUT=$(REV3_ARRIVALS)/$$name.tsv \
	      $(PNR) flow/kvs_rev3/arrivals.tcl > $(REV3_ARRIVALS)/$$name.log 2>&1 \
	      || { tail -20 $(REV3_ARRIVALS)/$$name.log; echo "FAIL: see $(REV3_ARRIVALS)/$$name.log"; exit 1; }; \
	  done; \
	done
	@python3 scripts/metal_check.py arrivals $(foreach corner,SS FF,\
	  func:$(corner),$(REV3_ARRIVALS)/$(notdir $(SPARED_TOP))_$(corner).tsv,$(REV3_ARRIVALS)/$(notdir $(REV3))_$(corner).tsv) \
	  | tee $(REV3_REPORTS)/arrivals.txt

# The checks must refuse a cell added, removed, resized, renamed or moved, moved fill, a spread over the limit,
# a wrong pin count, a missing start clock pin, an unparsed line, a changed net outside its list and one too close
# to a clock net
test-metal-check:
	python3 tests/cases/metal_check.py --out $(REV3)/tests --platform $(PLATFORM_DIR)

.PHONY: rev3-spread rev3-arrivals test-metal-check

# ----------------------------------------------------------------------------
# Stream of the change merged with the spared partition's own stream

REV3_GDS_INPUTS := $(REV3)/final.odb $(SPARED)/final.gds $(SPARED_VIEWS)/kvs_bank.lef scripts/stream_gds.py
$(REV3_STAMPS)/gds.hash: $(REV3_GDS_INPUTS) FORCE
	$(call content_stamp,$(REV3_GDS_INPUTS) $(REV3)/final.def,$(SPARED_TOP_GDS_LEFS) $(BANK_GDS_CELLS))

$(REV3)/final.gds: $(REV3_STAMPS)/gds.hash
	@echo "gds: kvs_rev3 with the spared kvs_bank"
	$(call logged,$(REV3_LOGS)/gds.log,klayout -zz -r scripts/stream_gds.py -rd def_file=$(REV3)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SPARED_TOP_GDS_LEFS)" \
	  -rd gds_files="$(BANK_GDS_CELLS)" -rd block_files=$(SPARED)/final.gds -rd allow_empty='fakeram_.*')
	@grep -h "^gds:" $(REV3_LOGS)/gds.log

# Everything of the change: cones, assignment, edit, route, checks, timing and stream, and the synthesis that
# sign-off compares it with
rev3-layout: $(REV3)/final.gds $(REV3_REPORTS)/final.summary rev3-spread rev3-arrivals $(REV3)/synth.v

.PHONY: rev3-layout

# Picture of the west end of the band: changed nets, spares used, gates turned spare and spares left
rev3-picture: $(REV3)/final.odb
	@mkdir -p doc/images
	$(call logged,$(REV3_LOGS)/picture.log,env QT_QPA_PLATFORM=offscreen $(REV3_ENV) PICTURE_DEF=$(REV3)/final.def \
	  USED_SPARES=$(REV3_REPORTS)/used_spares.txt NEW_SPARES=$(REV3_REPORTS)/new_spares.tsv \
	  CHANGED_NETS=$(REV3_REPORTS)/changed_nets.tsv PICTURE_AREA="0 100 200 155" PICTURE_RESOLUTION=0.06 \
	  PICTURE_PNG=doc/images/kvs_rev3_change.png openroad -no_init -exit scripts/change_picture.tcl)
	@grep -h "^picture:" $(REV3_LOGS)/picture.log

.PHONY: rev3-picture
