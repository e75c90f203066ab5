# Spare cells of the partition, by ECO on its routed layout B9, and the top with it

SPARED := build/kvs_bank_spares
SPARED_STAMPS := $(SPARED)/stamps
SPARED_LOGS := $(SPARED)/logs
SPARED_REPORTS := $(SPARED)/reports
SPARED_VIEWS := $(SPARED)/views
SPARED_ENV = $(BANK_LATE_ENV) BUILD_DIR=$(SPARED) START_DIR=$(BANK) WIRE_STRETCHES=$(SPARED)/wire_stretches.tcl
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# The start: B9 as make rebuilds it, checked against its recorded sums

$(SPARED_STAMPS)/start.ok: $(BANK)/final.odb $(BANK)/final.def $(BANK)/final.v $(BANK)/synth.v bank_eco/start.sha256
	@echo "spares: start against B9"
	@mkdir -p $(@D)
	@sha256sum --check bank_eco/start.sha256 || { echo "FAIL: the start is not B9 bit for bit"; exit 1; }
	@cp bank_eco/start.sha256 $@

# ----------------------------------------------------------------------------
# Clusters placed into the routed partition, every start cell locked

SPARED_EDIT_INPUTS := $(SPARED_STAMPS)/start.ok scripts/eco_sites.py $(BANK_COMMON) \
  flow/kvs_bank_spares/settings.tcl flow/kvs_bank_spares/spares.tcl
$(SPARED_STAMPS)/edit.hash: $(SPARED_EDIT_INPUTS) FORCE
	$(call content_stamp,$(SPARED_EDIT_INPUTS),$(SPARED_ENV))

$(SPARED)/edit.odb: $(SPARED_STAMPS)/edit.hash
	@echo "spares: clusters in the routed partition"
	$(call logged,$(SPARED_LOGS)/sites.log,python3 scripts/eco_sites.py --def $(BANK)/final.def \
	  --out $(SPARED)/wire_stretches.tcl)
	$(call logged,$(SPARED_LOGS)/spares.log,env $(SPARED_ENV) $(PNR) flow/kvs_bank_spares/spares.tcl)
	@grep -h "^spares:" $(SPARED_LOGS)/spares.log

bank-spares-edit: $(SPARED)/edit.odb

# ----------------------------------------------------------------------------
# Tie nets routed with every start wire held, fill, and the checks against the start

SPARED_ROUTE_INPUTS := $(SPARED)/edit.odb scripts/def_hold.py scripts/bank_spares_check.py $(BANK_COMMON) \
  flow/kvs_bank_spares/route_ties.tcl flow/kvs_bank_spares/finish.tcl flow/common/layout_checks.tcl
$(SPARED_STAMPS)/route.hash: $(SPARED_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(SPARED_ROUTE_INPUTS) $(SPARED)/edit.def $(SPARED_REPORTS)/spare_tie_nets.txt,$(SPARED_ENV))

SPARED_TIES := $(SPARED_REPORTS)/spare_tie_nets.txt
$(SPARED)/final.odb: $(SPARED_STAMPS)/route.hash
	@echo "spares: route of the tie nets"
	$(call logged,$(SPARED_LOGS)/hold.log,python3 scripts/def_hold.py hold --def $(SPARED)/edit.def --nets $(SPARED_TIES) \
	  --lef $(TECH_LEF) --out $(SPARED)/held.def)
	$(call logged,$(SPARED_LOGS)/route_ties.log,env $(SPARED_ENV) SCRATCH_DEF=$(SPARED)/held.def \
	  ROUTED_DEF=$(SPARED)/held_routed.def REPORT_DIR=$(SPARED_REPORTS) $(PNR) flow/kvs_bank_spares/route_ties.tcl)
	@grep -h "^route ties:" $(SPARED_LOGS)/route_ties.log | sort -u
	$(call logged,$(SPARED_LOGS)/splice.log,python3 scripts/def_hold.py splice --routed $(SPARED)/held_routed.def \
	  --patched $(SPARED)/edit.def --nets $(SPARED_TIES) --out $(SPARED)/routed.def)
	$(call logged,$(SPARED_LOGS)/spacing.log,python3 scripts/def_hold.py spacing --def $(SPARED)/routed.def \
	  --nets $(SPARED_TIES) --lef $(TECH_LEF))
	@tail -1 $(SPARED_LOGS)/spacing.log
	$(call logged,$(SPARED_LOGS)/finish.log,env $(SPARED_ENV) $(PNR) flow/kvs_bank_spares/finish.tcl)
	@grep -h "^finish:" $(SPARED_LOGS)/finish.log
	@echo "spares: wiring and cells against the start"
	$(call logged,$(SPARED_LOGS)/compare.log,python3 scripts/def_hold.py compare $(BANK)/final.def $(SPARED)/final.def \
	  --nets $(SPARED_TIES))
	@grep -h "nets differ\|PASS\|FAIL" $(SPARED_LOGS)/compare.log
	$(call logged,$(SPARED_LOGS)/cells.log,python3 scripts/bank_spares_check.py cells --start $(BANK)/final.def \
	  --spared $(SPARED)/final.def --report $(SPARED_REPORTS)/spare_types.tsv)
	@tail -3 $(SPARED_LOGS)/cells.log

bank-spares-route: $(SPARED)/final.odb

# ----------------------------------------------------------------------------
# Timing of the extracted layout and the views, one corner a session, as for the start

SPARED_FINAL_INPUTS := $(SPARED)/final.odb $(BANK_SDC) $(BANK_COMMON) flow/common/reports.tcl \
  flow/kvs_bank/clock_report.tcl flow/kvs_bank/final.tcl
$(SPARED_STAMPS)/final.hash: $(SPARED_FINAL_INPUTS) FORCE
	$(call content_stamp,$(SPARED_FINAL_INPUTS),$(SPARED_ENV) $(CORNERS))

$(SPARED_REPORTS)/final.summary: $(SPARED_STAMPS)/final.hash
	@rm -f $@
	@for corner in $(CORNERS); do \
	  echo "final: spared kvs_bank at $$corner"; \
	  env $(SPARED_ENV) CORNER=$$corner $(PNR) flow/kvs_bank/final.tcl > $(SPARED_LOGS)/final_$$corner.log 2>&1 \
	    || { tail -40 $(SPARED_LOGS)/final_$$corner.log; echo "FAIL: see $(SPARED_LOGS)/final_$$corner.log"; exit 1; }; \
	  grep -h "^final_" $(SPARED_LOGS)/final_$$corner.log; \
	done
	@for corner in $(CORNERS); do sed "s/^/$$corner /" $(SPARED_REPORTS)/final_$$corner.summary; done > $@

SPARED_VIEWS_INPUTS := $(SPARED)/final.odb $(BANK_SDC) $(BANK_COMMON) flow/common/views_sdc.tcl flow/kvs_bank/final_views.tcl
$(SPARED_STAMPS)/views.hash: $(SPARED_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(SPARED_VIEWS_INPUTS),$(SPARED_ENV) $(CORNERS))

$(SPARED_VIEWS)/kvs_bank.lef: $(SPARED_STAMPS)/views.hash
	@for corner in $(CORNERS); do \
	  echo "views: spared kvs_bank at $$corner"; \
	  env $(SPARED_ENV) CORNER=$$corner $(PNR) flow/kvs_bank/final_views.tcl > $(SPARED_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -40 $(SPARED_LOGS)/views_$$corner.log; echo "FAIL: see $(SPARED_LOGS)/views_$$corner.log"; exit 1; }; \
	done

# Stream of the spared layout with the kit's cell layouts
SPARED_GDS_INPUTS := $(SPARED)/final.odb scripts/stream_gds.py
$(SPARED_STAMPS)/gds.hash: $(SPARED_GDS_INPUTS) FORCE
	$(call content_stamp,$(SPARED_GDS_INPUTS) $(SPARED)/final.def,$(BANK_GDS_LEFS) $(BANK_GDS_CELLS))

$(SPARED)/final.gds: $(SPARED_STAMPS)/gds.hash
	@echo "gds: spared kvs_bank"
	$(call logged,$(SPARED_LOGS)/gds.log,klayout -zz -r scripts/stream_gds.py -rd def_file=$(SPARED)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(BANK_GDS_LEFS)" \
	  -rd gds_files="$(BANK_GDS_CELLS)" -rd allow_empty='fakeram_.*')
	@grep -h "^gds:" $(SPARED_LOGS)/gds.log

# ----------------------------------------------------------------------------
# The spared partition against B9: timing at SS and FF in both modes, abstract and timing models

SPARED_COMPARE_RUNS := func:SS shift:SS func:FF shift:FF
SPARED_COMPARE := $(SPARED)/compare
SPARED_COMPARE_INPUTS := $(SPARED_REPORTS)/final.summary $(BANK_REPORTS)/final.summary $(SPARED_VIEWS)/kvs_bank.lef \
  $(BANK)/views/kvs_bank.lef $(BANK_SDC) $(BANK_SHIFT_SDC) flow/kvs_bank_spares/timing.tcl scripts/bank_spares_check.py
$(SPARED_STAMPS)/compare.hash: $(SPARED_COMPARE_INPUTS) FORCE
	$(call content_stamp,$(SPARED_COMPARE_INPUTS),$(SPARED_ENV) $(SPARED_COMPARE_RUNS))

$(SPARED_REPORTS)/compare.txt: $(SPARED_STAMPS)/compare.hash
	@rm -f $@
	@mkdir -p $(SPARED_COMPARE)
	@for run in $(SPARED_COMPARE_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  sdc=$$([ $$mode = func ] && echo $(BANK_SDC) || echo $(BANK_SHIFT_SDC)); \
	  for layout in $(BANK) $(SPARED); do \
	    name=$$(basename $$layout)_$${corner}_$$mode; \
	    echo "compare: timing of $$layout in $$mode mode at $$corner"; \
	    env $(SPARED_ENV) CORNER=$$corner SDC_FILE=$$sdc LAYOUT_DB=$$layout/final.odb \
	      LAYOUT_SPEF=$$layout/final_$$corner.spef TIMING_OUT=$(SPARED_COMPARE)/$$name.tsv \
	      $(PNR) flow/kvs_bank_spares/timing.tcl > $(SPARED_COMPARE)/$$name.log 2>&1 \
	      || { tail -20 $(SPARED_COMPARE)/$$name.log; echo "FAIL: see $(SPARED_COMPARE)/$$name.log"; exit 1; }; \
	  done; \
	done
	@python3 scripts/bank_spares_check.py timing $(foreach run,$(SPARED_COMPARE_RUNS),\
	  $(run),$(SPARED_COMPARE)/kvs_bank_$(word 2,$(subst :, ,$(run)))_$(word 1,$(subst :, ,$(run))).tsv,$(SPARED_COMPARE)/kvs_bank_spares_$(word 2,$(subst :, ,$(run)))_$(word 1,$(subst :, ,$(run))).tsv) \
	  > $(SPARED_COMPARE)/timing.txt || { cat $(SPARED_COMPARE)/timing.txt; exit 1; }
	@python3 scripts/bank_spares_check.py abstract --start $(BANK)/views/kvs_bank.lef --spared $(SPARED_VIEWS)/kvs_bank.lef \
	  > $(SPARED_COMPARE)/abstract.txt || { cat $(SPARED_COMPARE)/abstract.txt; exit 1; }
	@python3 scripts/bank_spares_check.py liberty \
	  $(foreach corner,$(CORNERS),$(corner),$(BANK)/views/kvs_bank_$(corner).lib,$(SPARED_VIEWS)/kvs_bank_$(corner).lib) \
	  > $(SPARED_COMPARE)/liberty.txt || { cat $(SPARED_COMPARE)/liberty.txt; exit 1; }
	@cat $(SPARED_COMPARE)/timing.txt $(SPARED_COMPARE)/abstract.txt $(SPARED_COMPARE)/liberty.txt > $@
	@grep -h "insertion\|PASS\|FAIL\|internal\|port_" $@ | sed 's/^spares check: \[ *[0-9.]* s\] //'

bank-spares-compare: $(SPARED_REPORTS)/compare.txt

# The checks against B9 must refuse a moved start cell, a port 0.6 ps off, a widened obstruction and a timing
# model arc 0.6 ps off
test-bank-spares-check: $(SPARED_REPORTS)/compare.txt
	python3 tests/cases/bank_spares_check.py --start $(BANK) --spared $(SPARED) --out $(SPARED)/tests

.PHONY: test-bank-spares-check

# Everything of the spared partition: layout, stream, views, final timing and the comparison with B9
bank-spares-layout: $(SPARED)/final.gds $(SPARED_VIEWS)/kvs_bank.lef $(SPARED_REPORTS)/final.summary \
  $(SPARED_REPORTS)/compare.txt

.PHONY: bank-spares-edit bank-spares-route bank-spares-compare bank-spares-layout

# ----------------------------------------------------------------------------
# The top, merged and timed with the spared partition
# The top is built against B9's views, whose arcs P4's match to 0.16 ps, and P4 takes B9's place in its stream,
# its final timing and its sign-off.

SPARED_TOP := build/kvs_spared
SPARED_TOP_LOGS := $(SPARED_TOP)/logs

# Spare flops of both levels stand unclocked and out of the chains
SPARE_FLOPS := --spare 'spare_*' --spare-reason "a spare flop stands unclocked and out of the chains until a \
  metal-only change uses it"

# Take the routed top
$(SPARED_TOP)/final.odb: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
	@echo "spares: top with the spared partition"
	@mkdir -p $(@D)
	@cp $(TOP)/final.def $(TOP)/final.v $(SPARED_TOP)/
	@cp $(TOP)/final.odb $@

SPARED_TOP_GDS_LEFS := $(BANK_GDS_LEFS:$(MACRO_LEFS)=) $(SPARED_VIEWS)/kvs_bank.lef
SPARED_TOP_GDS_INPUTS := $(SPARED_TOP)/final.odb $(SPARED)/final.gds $(SPARED_VIEWS)/kvs_bank.lef scripts/stream_gds.py
$(SPARED_TOP)/stamps/gds.hash: $(SPARED_TOP_GDS_INPUTS) FORCE
	$(call content_stamp,$(SPARED_TOP_GDS_INPUTS) $(SPARED_TOP)/final.def,$(SPARED_TOP_GDS_LEFS) $(BANK_GDS_CELLS))

$(SPARED_TOP)/final.gds: $(SPARED_TOP)/stamps/gds.hash
	@echo "gds: kvs with the spared kvs_bank"
	$(call logged,$(SPARED_TOP_LOGS)/gds.log,klayout -zz -r scripts/stream_gds.py -rd def_file=$(SPARED_TOP)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SPARED_TOP_GDS_LEFS)" \
	  -rd gds_files="$(BANK_GDS_CELLS)" -rd block_files=$(SPARED)/final.gds -rd allow_empty='fakeram_.*')
	@grep -h "^gds:" $(SPARED_TOP_LOGS)/gds.log

# Timing of the top with the spared partition's views, one corner a session, in both modes
SPARED_TOP_ENV = $(TOP_LATE_ENV) BUILD_DIR=$(SPARED_TOP) PARTITION_VIEWS=$(SPARED_VIEWS) MACRO_LEFS=$(SPARED_VIEWS)/kvs_bank.lef
SPARED_TOP_FINAL_INPUTS := $(SPARED_TOP)/final.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) \
  $(foreach corner,$(CORNERS),$(SPARED_VIEWS)/kvs_bank_$(corner).lib) \
  flow/common/reports.tcl flow/kvs/clock_report.tcl flow/kvs/final.tcl
$(SPARED_TOP)/stamps/final.hash: $(SPARED_TOP_FINAL_INPUTS) $(SPARED_VIEWS)/kvs_bank.lef FORCE
	$(call content_stamp,$(SPARED_TOP_FINAL_INPUTS),$(SPARED_TOP_ENV) $(TOP_FINAL_RUNS))

$(SPARED_TOP)/reports/final.summary: $(SPARED_TOP)/stamps/final.hash
	@rm -f $@
	@mkdir -p $(SPARED_TOP_LOGS)
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  sdc=$$([ $$mode = func ] && echo $(TOP_SDC) || echo $(TOP_SHIFT_SDC)); \
	  echo "final: kvs with the spared kvs_bank in $$mode mode at $$corner"; \
	  env $(SPARED_TOP_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc MACRO_LIBS=$(SPARED_VIEWS)/kvs_bank_$$corner.lib \
	    $(PNR) flow/kvs/final.tcl > $(SPARED_TOP_LOGS)/final_$${corner}_$$mode.log 2>&1 \
	    || { tail -40 $(SPARED_TOP_LOGS)/final_$${corner}_$$mode.log; echo "FAIL: see $(SPARED_TOP_LOGS)/final_$${corner}_$$mode.log"; exit 1; }; \
	  grep -h "^final_\|^clock:" $(SPARED_TOP_LOGS)/final_$${corner}_$$mode.log; \
	done
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; sed "s/^/$$mode $$corner /" $(SPARED_TOP)/reports/final_$${corner}_$$mode.summary; \
	done > $@

spares-layout: bank-spares-layout $(SPARED_TOP)/final.gds $(SPARED_TOP)/reports/final.summary

.PHONY: spares-layout

# ----------------------------------------------------------------------------
# Picture of the spared partition with its clusters

bank-spares-picture: $(SPARED)/final.odb
	@mkdir -p doc/images
	$(call logged,$(SPARED_LOGS)/spare_picture.log,env QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(SPARED)/final.def \
	  PICTURE_AREA="0 0 139.968 98.28" PICTURE_RESOLUTION=0.1 PICTURE_PNG=doc/images/kvs_bank_spares.png \
	  openroad -no_init -exit scripts/spare_picture.tcl)
	@grep -h "^picture:" $(SPARED_LOGS)/spare_picture.log

.PHONY: bank-spares-picture
