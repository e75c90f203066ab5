# Layout flow

ifndef PNR
include tools/tools.mk
endif

# Platform and run settings
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff
THREADS := 4
VT_FLAVOURS := LVT RVT
CORNERS := SS TT FF
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Environment of every layout step
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) FLOW_DIR=flow \
  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  PNR_HOOKS=$(PNR_HOOKS)

# Hash a stage's input files and settings
# The stamp is rewritten only when the hash changes, so a stage is redone when the content of its
# inputs changes and never for their dates alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Run one step with its log, and show the log's end if it fails
# $(1) is the log, $(2) the command.
define logged
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "FAIL: see $(1)"; exit 1; }
endef

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Bank partition

BANK := build/kvs_bank
BANK_STAMPS := $(BANK)/stamps
BANK_LOGS := $(BANK)/logs
BANK_REPORTS := $(BANK)/reports
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/kvs_bank.json"))["files"]))')
BANK_SDC := constraints/kvs_bank.func.sdc
BANK_SHIFT_SDC := constraints/kvs_bank.shift.sdc
BANK_ENV = $(FLOW_ENV) BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC)
BANK_COMMON := $(PNR_HOOKS) flow/common/platform.tcl flow/common/parasitics.tcl flow/kvs_bank/settings.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-gds bank-views bank-layout bank-picture \
  bank-equivalence ci-place check-floorplan test-check-floorplan

# Synthesis
BANK_SYNTH_INPUTS := $(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS) tools/tools.mk
$(BANK_STAMPS)/synth.hash: $(BANK_SYNTH_INPUTS) FORCE
	$(call content_stamp,$(BANK_SYNTH_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(THREADS))

$(BANK)/synth.v: $(BANK_STAMPS)/synth.hash
	@echo "synth: kvs_bank"
	@rm -rf $(BANK)/stages
	$(call logged,$(BANK_LOGS)/synth.log,env DESIGN=kvs_bank OUT_DIR=$(BANK) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILES="$(BANK_RTL)" RESET_INPUTS=rst_n SDC_FILE=$(BANK_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) STAGES_DIR=$(BANK)/stages \
	  $(SYNTH) $(SYNTH_SCRIPT))
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(BANK_LOGS)/synth.log | sed 's/^/synth: /'

bank-synth: $(BANK)/synth.v

# Floorplan, power grid, pins and scan swap
BANK_FLOORPLAN_INPUTS := $(BANK)/synth.v $(BANK_SDC) $(BANK_COMMON) flow/common/scan_swap.tcl \
  flow/kvs_bank/floorplan.tcl flow/kvs_bank/pdn.tcl flow/kvs_bank/pins.tcl
$(BANK_STAMPS)/floorplan.hash: $(BANK_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(BANK_FLOORPLAN_INPUTS),$(FLOW_ENV))

$(BANK)/floorplan.odb: $(BANK_STAMPS)/floorplan.hash
	@echo "floorplan: kvs_bank"
	$(call logged,$(BANK_LOGS)/floorplan.log,env $(BANK_ENV) $(PNR) flow/kvs_bank/floorplan.tcl)
	@grep -h "^floorplan:\|^pdn:\|^pins:\|^scan swap:" $(BANK_LOGS)/floorplan.log

bank-floorplan: $(BANK)/floorplan.odb

# Placement, scan stitching and repair
BANK_PLACE_INPUTS := $(BANK)/floorplan.odb $(BANK_SDC) $(BANK_COMMON) flow/common/scan_stitch.tcl \
  flow/common/reports.tcl flow/common/layout_checks.tcl flow/kvs_bank/place.tcl
$(BANK_STAMPS)/place.hash: $(BANK_PLACE_INPUTS) FORCE
	$(call content_stamp,$(BANK_PLACE_INPUTS),$(FLOW_ENV))

$(BANK)/place.odb: $(BANK_STAMPS)/place.hash
	@echo "place: kvs_bank"
	$(call logged,$(BANK_LOGS)/place.log,env $(BANK_ENV) $(PNR) flow/kvs_bank/place.tcl)
	@grep -h "^place:\|^scan stitch:\|^checks:" $(BANK_LOGS)/place.log

bank-place: $(BANK)/place.odb

# Clock tree and timing repair at the slow and fast corners
# The stages from the tree on run on 8 threads.
BANK_LATE_ENV = $(BANK_ENV) THREADS=8
BANK_CTS_INPUTS := $(BANK)/place.odb $(BANK_SDC) $(PNR_HOOKS) flow/kvs_bank/settings.tcl flow/kvs_bank/corners.tcl \
  flow/common/parasitics.tcl flow/common/reports.tcl flow/common/layout_checks.tcl flow/kvs_bank/clock_report.tcl \
  flow/kvs_bank/cts.tcl
$(BANK_STAMPS)/cts.hash: $(BANK_CTS_INPUTS) FORCE
	$(call content_stamp,$(BANK_CTS_INPUTS),$(BANK_LATE_ENV))

$(BANK)/cts.odb: $(BANK_STAMPS)/cts.hash
	@echo "cts: kvs_bank"
	$(call logged,$(BANK_LOGS)/cts.log,env $(BANK_LATE_ENV) $(PNR) flow/kvs_bank/cts.tcl)
	@grep -h "^cts:\|^clock:" $(BANK_LOGS)/cts.log

bank-cts: $(BANK)/cts.odb

# Global routing, repair, detailed routing and fill
BANK_ROUTE_INPUTS := $(BANK)/cts.odb $(BANK_SDC) $(PNR_HOOKS) flow/kvs_bank/settings.tcl flow/kvs_bank/corners.tcl \
  flow/common/parasitics.tcl flow/common/reports.tcl flow/common/layout_checks.tcl flow/kvs_bank/route.tcl
$(BANK_STAMPS)/route.hash: $(BANK_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(BANK_ROUTE_INPUTS),$(BANK_LATE_ENV))

$(BANK)/final.odb: $(BANK_STAMPS)/route.hash
	@echo "route: kvs_bank"
	$(call logged,$(BANK_LOGS)/route.log,env $(BANK_LATE_ENV) $(PNR) flow/kvs_bank/route.tcl)
	@grep -h "^grt:\|^route:" $(BANK_LOGS)/route.log

bank-route: $(BANK)/final.odb

# Timing of the extracted layout, one corner a session
BANK_FINAL_INPUTS := $(BANK)/final.odb $(BANK_SDC) $(BANK_COMMON) flow/common/reports.tcl \
  flow/kvs_bank/clock_report.tcl flow/kvs_bank/final.tcl
$(BANK_STAMPS)/final.hash: $(BANK_FINAL_INPUTS) FORCE
	$(call content_stamp,$(BANK_FINAL_INPUTS),$(BANK_LATE_ENV) $(CORNERS))

$(BANK_REPORTS)/final.summary: $(BANK_STAMPS)/final.hash
	@rm -f $@
	@for corner in $(CORNERS); do \
	  echo "final: kvs_bank at $$corner"; \
	  env $(BANK_LATE_ENV) CORNER=$$corner $(PNR) flow/kvs_bank/final.tcl > $(BANK_LOGS)/final_$$corner.log 2>&1 \
	    || { tail -40 $(BANK_LOGS)/final_$$corner.log; echo "FAIL: see $(BANK_LOGS)/final_$$corner.log"; exit 1; }; \
	  grep -h "^final_\|^clock:" $(BANK_LOGS)/final_$$corner.log; \
	done
	@for corner in $(CORNERS); do sed "s/^/$$corner /" $(BANK_REPORTS)/final_$$corner.summary; done > $@

bank-final: $(BANK_REPORTS)/final.summary

# Stream of the routed layout with the kit's cell layouts
# The SRAM has no layout in the platform, so it stays an empty cell, as sign-off takes it.
BANK_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(MACRO_LEFS)
BANK_GDS_CELLS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
BANK_GDS_INPUTS := $(BANK)/final.odb scripts/stream_gds.py
$(BANK_STAMPS)/gds.hash: $(BANK_GDS_INPUTS) FORCE
	$(call content_stamp,$(BANK_GDS_INPUTS) $(BANK)/final.def,$(BANK_GDS_LEFS) $(BANK_GDS_CELLS))

$(BANK)/final.gds: $(BANK_STAMPS)/gds.hash
	@echo "gds: kvs_bank"
	$(call logged,$(BANK_LOGS)/gds.log,klayout -zz -r scripts/stream_gds.py -rd def_file=$(BANK)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(BANK_GDS_LEFS)" \
	  -rd gds_files="$(BANK_GDS_CELLS)" -rd allow_empty='fakeram_.*')
	@grep -h "^gds:" $(BANK_LOGS)/gds.log

bank-gds: $(BANK)/final.gds

# Abstract and timing models, one corner a session
# The hand-off views come from the routed layout. BANK_VIEWS_FROM=place writes them from the placement
# instead, without a clock tree, which is quicker while the top is planned.
BANK_VIEWS_FROM ?= final
BANK_VIEWS_SCRIPT := $(if $(filter place,$(BANK_VIEWS_FROM)),flow/kvs_bank/views.tcl,flow/kvs_bank/final_views.tcl)
BANK_VIEWS_INPUTS := $(BANK)/$(BANK_VIEWS_FROM).odb $(BANK_SDC) $(BANK_COMMON) flow/common/views_sdc.tcl $(BANK_VIEWS_SCRIPT)
$(BANK_STAMPS)/views.hash: $(BANK_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(BANK_VIEWS_INPUTS),$(BANK_LATE_ENV) $(CORNERS) $(BANK_VIEWS_FROM))

$(BANK)/views/kvs_bank.lef: $(BANK_STAMPS)/views.hash
	@for corner in $(CORNERS); do \
	  echo "views: kvs_bank at $$corner from $(BANK_VIEWS_FROM).odb"; \
	  env $(BANK_LATE_ENV) CORNER=$$corner $(PNR) $(BANK_VIEWS_SCRIPT) > $(BANK_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -40 $(BANK_LOGS)/views_$$corner.log; echo "FAIL: see $(BANK_LOGS)/views_$$corner.log"; exit 1; }; \
	done

bank-views: $(BANK)/views/kvs_bank.lef

# Everything the partition hands over: routed layout, stream, views and final timing
bank-layout: $(BANK)/final.gds $(BANK)/views/kvs_bank.lef $(BANK_REPORTS)/final.summary

# Picture of the placed partition
bank-picture: $(BANK)/place.odb
	@echo "picture: kvs_bank"
	@mkdir -p doc/images
	$(call logged,$(BANK_LOGS)/picture.log,env QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$(BANK)/place.def \
	  PICTURE_PNG=doc/images/kvs_bank_placed.png openroad -no_init -exit scripts/layout_picture.tcl)
	@echo "picture: wrote doc/images/kvs_bank_placed.png"

# Equivalence of the placed, stitched netlist with the RTL, scan outputs removed and scan_en held low
# Both designs start from a reset held for 8 cycles: the partition registers rst_n at its pin, so its
# flops clear on the second edge, and the rest is margin within the specification's minimum.
bank-equivalence: $(BANK)/place.odb
	@echo "equivalence: writing the placed netlist of kvs_bank"
	$(call logged,$(BANK_LOGS)/eq_netlist.log,env $(FLOW_ENV) EQ_DATABASE=$(BANK)/place.odb \
	  EQ_REMOVE_PORTS='scan_out\[*\]' EQ_NETLIST=$(BANK)/place_eq.v $(PNR) flow/common/eq_netlist.tcl)
	@env DESIGN=kvs_bank EQ_DIR=$(BANK)/equivalence RTL_FILES="$(BANK_RTL)" \
	  LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" STAGES_DIR=$(BANK)/stages NETLIST=$(BANK)/place_eq.v \
	  REMOVE_PORT=scan_out CLOCKS=clk CONSTANTS="scan_en: 0" RESET="rst_n: 0" RESET_CYCLES=8 THREADS=$(THREADS) $(EQUIVALENCE)

# Floorplan and scan targets on the placed partition
check-floorplan: $(BANK)/place.odb
	python3 scripts/check_floorplan.py --def $(BANK)/place.def --settings flow/kvs_bank/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(MACRO_LEFS)

# The check must refuse a partition with a macro in the wrong orientation
test-check-floorplan: $(BANK)/place.odb
	python3 tests/cases/macro_orientation.py --def $(BANK)/place.def --out $(BANK)/tests \
	  --settings flow/kvs_bank/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(MACRO_LEFS)

# Continuous integration: the partition through global placement, its checks and its equivalence
.PHONY: check-place
check-place: $(BANK)/place.odb
	python3 scripts/check_place.py --reports $(BANK_REPORTS) --log $(BANK_LOGS)/place.log \
	  --unmatched $(UNMATCHED_PATTERNS)

ci-place: check-place check-floorplan test-check-floorplan bank-equivalence

# ----------------------------------------------------------------------------
# Top level

TOP := build/kvs
TOP_STAMPS := $(TOP)/stamps
TOP_LOGS := $(TOP)/logs
TOP_REPORTS := $(TOP)/reports
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/kvs.json"))["files"]))')
TOP_SDC := constraints/kvs.func.sdc
TOP_SHIFT_SDC := constraints/kvs.shift.sdc

# Views of the hardened partition
# The top takes the partition's placed abstract and slow timing view. PARTITION_VIEWS may name another
# folder with the same two files, such as a provisional abstract, while the partition is not yet built.
PARTITION_VIEWS ?= $(BANK)/views
PARTITION_LEF := $(PARTITION_VIEWS)/kvs_bank.lef
PARTITION_SLOW_LIB := $(PARTITION_VIEWS)/kvs_bank_SS.lib
PARTITION_ALONE := $(PARTITION_VIEWS)/alone
PARTITION_PORT_SLACK := $(PARTITION_ALONE)/pins_kvs_bank_func_SS.tsv
PARTITION_BUDGET_LIB := $(PARTITION_VIEWS)/kvs_bank_SS_budget.lib
TOP_ENV = $(FLOW_ENV) MACRO_LEFS="$(PARTITION_LEF)" MACRO_LIBS="$(PARTITION_BUDGET_LIB)" BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC)
TOP_COMMON := $(PNR_HOOKS) flow/common/platform.tcl flow/common/parasitics.tcl flow/kvs/settings.tcl flow/kvs_eco/settings.tcl

# The slow view comes with the abstract
$(PARTITION_SLOW_LIB): $(PARTITION_LEF)
	@test -f $@ || { echo "FAIL: $@ is missing"; exit 1; }

# Slack of each partition port at its own budgets, timed by the same script and timer as flat timing
# The slow corner gives the setup slacks of the budget view, and both corners the hold slacks of the hold views.
$(PARTITION_ALONE)/pins_kvs_bank_func_%.tsv: $(PARTITION_LEF) $(BANK)/final.v $(BANK_SDC) scripts/flat_timing.tcl
	@echo "alone: kvs_bank at its budgets, func at $*"
	$(call logged,$(PARTITION_ALONE)/alone_$*.log,env FLAT_TOP=kvs_bank FLAT_MODE=func FLAT_CORNER=$* FLAT_OUT=$(PARTITION_ALONE) \
	  FLAT_TOP_NETLIST=$(BANK)/final.v FLAT_TOP_SPEF=$(PARTITION_VIEWS)/kvs_bank_$*.spef FLAT_SDC=$(BANK_SDC) \
	  FLAT_THREADS=$(THREADS) FLAT_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM sta -no_splash -exit scripts/flat_timing.tcl)

# Budget view of the partition for the top's synthesis, placement and setup repair
# Each setup and clock-to-output time takes the pin's slack at the partition's own budgets, so the spine is held
# to its share of the period rather than to what the partition leaves over. Sign-off and the final timing use the
# partition's real views.
$(PARTITION_BUDGET_LIB): $(PARTITION_SLOW_LIB) $(PARTITION_PORT_SLACK) scripts/budget_view.py
	python3 scripts/budget_view.py --lib $(PARTITION_SLOW_LIB) --slack $(PARTITION_PORT_SLACK) --out $@

# Hold budget views of the partition for the top's hold repair, at the slow and fast corners
# Each hold time grows, and each least clock-to-output time shrinks, by the pin's hold slack at the partition's own
# budgets, so that hold repair gives every partition pin at least the least outside delay of its budget.
PARTITION_HOLD_LIBS := $(PARTITION_VIEWS)/kvs_bank_SS_hold_budget.lib $(PARTITION_VIEWS)/kvs_bank_FF_hold_budget.lib
.SECONDARY: $(PARTITION_ALONE)/pins_kvs_bank_func_SS.tsv $(PARTITION_ALONE)/pins_kvs_bank_func_FF.tsv
$(PARTITION_VIEWS)/kvs_bank_%_hold_budget.lib: $(PARTITION_LEF) $(PARTITION_ALONE)/pins_kvs_bank_func_%.tsv \
  scripts/budget_view.py
	python3 scripts/budget_view.py --check hold --lib $(PARTITION_VIEWS)/kvs_bank_$*.lib \
	  --slack $(PARTITION_ALONE)/pins_kvs_bank_func_$*.tsv --out $@

.PHONY: top-synth top-floorplan top-place top-picture top-routed-picture

# Synthesis of the spine, with the partition as a black box timed by its view
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(PARTITION_LEF) $(PARTITION_BUDGET_LIB) tools/tools.mk
$(TOP_STAMPS)/synth.hash: $(TOP_SYNTH_INPUTS) FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(THREADS))

$(TOP)/synth.v: $(TOP_STAMPS)/synth.hash
	@echo "synth: kvs"
	@rm -rf $(TOP)/stages
	$(call logged,$(TOP_LOGS)/synth.log,env DESIGN=kvs OUT_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) MACRO_LIBS="$(PARTITION_BUDGET_LIB)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILES="$(TOP_RTL)" BLACKBOXES=kvs_bank RESET_INPUTS="rst_n presetn" SDC_FILE=$(TOP_SDC) \
	  SDC_HELPER_DIR=$(SDC_HELPER_DIR) STAGES_DIR=$(TOP)/stages $(SYNTH) $(SYNTH_SCRIPT))
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(TOP_LOGS)/synth.log | sed 's/^/synth: /'

top-synth: $(TOP)/synth.v

# Floorplan, partitions, power grid, bump points, pins and scan swap
TOP_FLOORPLAN_INPUTS := $(TOP)/synth.v $(TOP_SDC) $(TOP_COMMON) $(PARTITION_LEF) $(PARTITION_BUDGET_LIB) \
  flow/common/scan_swap.tcl flow/kvs/floorplan.tcl flow/kvs/pdn.tcl flow/kvs/pins.tcl
$(TOP_STAMPS)/floorplan.hash: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_ENV))

$(TOP)/floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	@echo "floorplan: kvs"
	$(call logged,$(TOP_LOGS)/floorplan.log,env $(TOP_ENV) $(PNR) flow/kvs/floorplan.tcl)
	@grep -h "^floorplan:\|^pdn:\|^pins:\|^scan swap:" $(TOP_LOGS)/floorplan.log

top-floorplan: $(TOP)/floorplan.odb

# Placement of the spine, scan stitching, repair and timing across the spine
TOP_PLACE_INPUTS := $(TOP)/floorplan.odb $(TOP_SDC) $(TOP_COMMON) $(PARTITION_LEF) $(PARTITION_BUDGET_LIB) \
  flow/common/reports.tcl flow/common/layout_checks.tcl flow/common/spares.tcl flow/kvs/scan_stitch.tcl \
  flow/kvs/spine_paths.tcl flow/kvs/centre_registers.tcl flow/kvs/pin_table.tcl flow/kvs/place.tcl
$(TOP_STAMPS)/place.hash: $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$(TOP_PLACE_INPUTS),$(TOP_ENV))

$(TOP)/place.odb: $(TOP_STAMPS)/place.hash
	@echo "place: kvs"
	$(call logged,$(TOP_LOGS)/place.log,env $(TOP_ENV) $(PNR) flow/kvs/place.tcl)
	@grep -h "^place:\|^scan stitch:\|^spine paths:" $(TOP_LOGS)/place.log

top-place: $(TOP)/place.odb

# Picture of the placed top
top-picture: $(TOP)/place.odb
	@echo "picture: kvs"
	@mkdir -p doc/images
	$(call logged,$(TOP_LOGS)/picture.log,env QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$(TOP)/place.def \
	  PICTURE_PNG=doc/images/kvs_placed.png openroad -no_init -exit scripts/layout_picture.tcl)
	@echo "picture: wrote doc/images/kvs_placed.png"

# Picture of the routed top, for the README
top-routed-picture: $(TOP)/final.odb
	@echo "picture: routed kvs"
	@mkdir -p doc/images
	$(call logged,$(TOP_LOGS)/routed_picture.log,env QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$(TOP)/final.def \
	  PICTURE_RESOLUTION=0.5 PICTURE_PNG=doc/images/kvs_routed.png openroad -no_init -exit scripts/layout_picture.tcl)
	@echo "picture: wrote doc/images/kvs_routed.png"

# Clock tree and timing repair at the slow and fast corners, the shift mode's hold after it
# The stages from the tree on run on 8 threads and time the partition by its view of each corner.
PARTITION_CORNER_LIBS := $(foreach corner,$(CORNERS),$(PARTITION_VIEWS)/kvs_bank_$(corner).lib)
TOP_LATE_ENV = $(TOP_ENV) THREADS=8 PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_BUDGET_LIB=$(PARTITION_BUDGET_LIB) \
  SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)
TOP_LATE_COMMON := $(PNR_HOOKS) flow/kvs/settings.tcl flow/kvs_eco/settings.tcl flow/kvs/corners.tcl flow/common/parasitics.tcl \
  flow/common/reports.tcl flow/common/layout_checks.tcl $(PARTITION_LEF) $(PARTITION_CORNER_LIBS) $(PARTITION_BUDGET_LIB) \
  $(PARTITION_HOLD_LIBS)
TOP_CTS_INPUTS := $(TOP)/place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_LATE_COMMON) flow/kvs/clock_report.tcl \
  flow/kvs/scan_enable_report.tcl flow/kvs/column_balance.tcl flow/kvs/cts.tcl flow/kvs/cts_shift.tcl
$(TOP_STAMPS)/cts.hash: $(TOP_CTS_INPUTS) FORCE
	$(call content_stamp,$(TOP_CTS_INPUTS),$(TOP_LATE_ENV))

$(TOP)/cts.odb: $(TOP_STAMPS)/cts.hash
	@echo "cts: kvs"
	$(call logged,$(TOP_LOGS)/cts.log,env $(TOP_LATE_ENV) $(PNR) flow/kvs/cts.tcl)
	@grep -h "^cts:\|^clock:\|^scan enable:" $(TOP_LOGS)/cts.log
	$(call logged,$(TOP_LOGS)/cts_shift.log,env $(TOP_LATE_ENV) $(PNR) flow/kvs/cts_shift.tcl)
	@grep -h "^cts shift:" $(TOP_LOGS)/cts_shift.log

top-cts: $(TOP)/cts.odb

# Global routing up to M7, detailed routing, repair on the extracted wires and fill
TOP_ROUTE_INPUTS := $(TOP)/cts.odb $(TOP_SDC) $(TOP_LATE_COMMON) flow/kvs/clock_report.tcl flow/kvs/column_balance.tcl \
  flow/common/port_trees.tcl flow/kvs/route.tcl
$(TOP_STAMPS)/route.hash: $(TOP_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(TOP_ROUTE_INPUTS),$(TOP_LATE_ENV))

$(TOP)/final.odb: $(TOP_STAMPS)/route.hash
	@echo "route: kvs"
	$(call logged,$(TOP_LOGS)/route.log,env $(TOP_LATE_ENV) $(PNR) flow/kvs/route.tcl)
	@grep -h "^grt:\|^route:" $(TOP_LOGS)/route.log

top-route: $(TOP)/final.odb

# Timing of the extracted layout, one corner a session, in both modes
# The functional mode is timed at SS, TT and FF, the shift mode at the corners where its setup and its
# hold are tightest.
TOP_FINAL_RUNS := $(foreach corner,$(CORNERS),func:$(corner)) shift:SS shift:FF
TOP_FINAL_INPUTS := $(TOP)/final.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(PARTITION_CORNER_LIBS) \
  flow/common/reports.tcl flow/kvs/clock_report.tcl flow/kvs/final.tcl
$(TOP_STAMPS)/final.hash: $(TOP_FINAL_INPUTS) FORCE
	$(call content_stamp,$(TOP_FINAL_INPUTS),$(TOP_LATE_ENV) $(TOP_FINAL_RUNS))

$(TOP_REPORTS)/final.summary: $(TOP_STAMPS)/final.hash
	@rm -f $@
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  sdc=$$([ $$mode = func ] && echo $(TOP_SDC) || echo $(TOP_SHIFT_SDC)); \
	  echo "final: kvs in $$mode mode at $$corner"; \
	  env $(TOP_LATE_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc MACRO_LIBS=$(PARTITION_VIEWS)/kvs_bank_$$corner.lib \
	    $(PNR) flow/kvs/final.tcl > $(TOP_LOGS)/final_$${corner}_$$mode.log 2>&1 \
	    || { tail -40 $(TOP_LOGS)/final_$${corner}_$$mode.log; echo "FAIL: see $(TOP_LOGS)/final_$${corner}_$$mode.log"; exit 1; }; \
	  grep -h "^final_\|^clock:" $(TOP_LOGS)/final_$${corner}_$$mode.log; \
	done
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; sed "s/^/$$mode $$corner /" $(TOP_REPORTS)/final_$${corner}_$$mode.summary; \
	done > $@

top-final: $(TOP_REPORTS)/final.summary

# Stream of the routed top with the kit's cell layouts and the partition's own stream
TOP_GDS_LEFS := $(BANK_GDS_LEFS:$(MACRO_LEFS)=) $(PARTITION_LEF)
TOP_GDS_INPUTS := $(TOP)/final.odb $(BANK)/final.gds scripts/stream_gds.py
$(TOP_STAMPS)/gds.hash: $(TOP_GDS_INPUTS) FORCE
	$(call content_stamp,$(TOP_GDS_INPUTS) $(TOP)/final.def $(PARTITION_LEF),$(TOP_GDS_LEFS) $(BANK_GDS_CELLS))

$(TOP)/final.gds: $(TOP_STAMPS)/gds.hash
	@echo "gds: kvs"
	$(call logged,$(TOP_LOGS)/gds.log,klayout -zz -r scripts/stream_gds.py -rd def_file=$(TOP)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_GDS_LEFS)" \
	  -rd gds_files="$(BANK_GDS_CELLS)" -rd block_files=$(BANK)/final.gds -rd allow_empty='fakeram_.*')
	@grep -h "^gds:" $(TOP_LOGS)/gds.log

top-gds: $(TOP)/final.gds

# Everything of the top from its placement: tree, routing, stream and final timing
top-layout: $(TOP)/final.gds $(TOP_REPORTS)/final.summary

.PHONY: top-cts top-route top-final top-gds top-layout

# Abstract and timing models of the top, one corner a session
# Each corner times the partition by its own view and reads the wires that the final timing extracted. The
# hand-off is the spared partition and the top merged and timed with it (flow/bank_eco.mk).
HANDOFF_BANK := build/kvs_bank_spares
HANDOFF_TOP := build/kvs_spared
HANDOFF_VIEWS := $(HANDOFF_BANK)/views
TOP_VIEWS := $(HANDOFF_TOP)/views
TOP_VIEWS_ENV = $(TOP_ENV) PARTITION_VIEWS=$(HANDOFF_VIEWS) MACRO_LEFS=$(HANDOFF_VIEWS)/kvs_bank.lef BUILD_DIR=$(HANDOFF_TOP)
TOP_FINAL_SPEFS := $(foreach corner,$(CORNERS),$(HANDOFF_TOP)/final_$(corner)_func.spef)
TOP_VIEWS_INPUTS := $(HANDOFF_TOP)/final.odb $(TOP_SDC) $(TOP_COMMON) $(HANDOFF_VIEWS)/kvs_bank.lef \
  $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/kvs_bank_$(corner).lib) \
  flow/common/views_sdc.tcl flow/kvs/final_views.tcl
$(HANDOFF_TOP)/stamps/views.hash: $(TOP_VIEWS_INPUTS) $(HANDOFF_TOP)/reports/final.summary FORCE
	$(call content_stamp,$(TOP_VIEWS_INPUTS) $(TOP_FINAL_SPEFS),$(TOP_VIEWS_ENV) $(CORNERS))

$(TOP_VIEWS)/kvs.lef: $(HANDOFF_TOP)/stamps/views.hash
	@for corner in $(CORNERS); do \
	  echo "views: kvs at $$corner from final.odb"; \
	  env $(TOP_VIEWS_ENV) CORNER=$$corner MACRO_LIBS=$(HANDOFF_VIEWS)/kvs_bank_$$corner.lib \
	    $(PNR) flow/kvs/final_views.tcl > $(HANDOFF_TOP)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(HANDOFF_TOP)/logs/views_$$corner.log; echo "FAIL: see $(HANDOFF_TOP)/logs/views_$$corner.log"; exit 1; }; \
	  grep -h "^views:" $(HANDOFF_TOP)/logs/views_$$corner.log; \
	done

top-views: $(TOP_VIEWS)/kvs.lef

# ----------------------------------------------------------------------------
# Hand-off

HANDOFF := build/handoff
HANDOFF_RUN ?= local
HANDOFF_FLAT := build/handoff_flat
HANDOFF_FLAT_RUNS := func:SS func:FF shift:SS shift:FF

.PHONY: top-views check-abstract test-check-abstract liberty-compare handoff

# Abstracts against the floorplan: outline, pin sides and layers, obstructions, supply pins
check-abstract: $(HANDOFF_BANK)/views/kvs_bank.lef $(TOP_VIEWS)/kvs.lef
	python3 scripts/check_abstract.py --lef $(HANDOFF_BANK)/views/kvs_bank.lef --settings flow/kvs_bank/settings.tcl
	python3 scripts/check_abstract.py --lef $(TOP_VIEWS)/kvs.lef --settings flow/kvs/settings.tcl --floorplan-def $(TOP)/floorplan.def

# The check must refuse a partition abstract with a pin on the south edge or an open obstruction
test-check-abstract: $(HANDOFF_BANK)/views/kvs_bank.lef
	python3 tests/cases/abstract_pin_south.py --lef $(HANDOFF_BANK)/views/kvs_bank.lef --settings flow/kvs_bank/settings.tcl \
	  --out $(HANDOFF_BANK)/tests

# Top timing models against the routed port timing, one corner a session, after the partition's
liberty-compare: $(TOP_VIEWS)/kvs.lef bank-liberty-compare
	@for corner in $(CORNERS); do \
	  echo "port timing: kvs at $$corner"; \
	  env $(TOP_VIEWS_ENV) CORNER=$$corner MACRO_LIBS=$(HANDOFF_VIEWS)/kvs_bank_$$corner.lib DESIGN=kvs \
	    VIEWS_SDC=$(TOP_VIEWS)/kvs.views.sdc VIEWS_SPEF=$(HANDOFF_TOP)/final_$${corner}_func.spef \
	    PORT_TIMING=$(HANDOFF_TOP)/reports/port_timing_$$corner.tsv \
	    $(PNR) scripts/liberty_compare.tcl > $(HANDOFF_TOP)/logs/port_timing_$$corner.log 2>&1 \
	    || { tail -40 $(HANDOFF_TOP)/logs/port_timing_$$corner.log; echo "FAIL: see $(HANDOFF_TOP)/logs/port_timing_$$corner.log"; exit 1; }; \
	  grep -h "^port timing:" $(HANDOFF_TOP)/logs/port_timing_$$corner.log; \
	done
	python3 scripts/liberty_compare.py --design kvs --views $(TOP_VIEWS) --lef $(TOP_VIEWS)/kvs.lef \
	  --routed $(HANDOFF_TOP)/reports --sdc $(TOP_SDC) --corners $(CORNERS) --out $(HANDOFF_TOP)/reports/liberty_compare.txt

# Partition timing models against its own routed port timing, on the wires that its views were timed on
bank-liberty-compare: $(HANDOFF_BANK)/views/kvs_bank.lef
	@for corner in $(CORNERS); do \
	  echo "port timing: kvs_bank at $$corner"; \
	  env $(BANK_ENV) BUILD_DIR=$(HANDOFF_BANK) CORNER=$$corner DESIGN=kvs_bank VIEWS_SDC=$(HANDOFF_BANK)/views/kvs_bank.views.sdc \
	    VIEWS_SPEF=$(HANDOFF_BANK)/views/kvs_bank_$$corner.spef PORT_TIMING=$(HANDOFF_BANK)/reports/port_timing_$$corner.tsv \
	    $(PNR) scripts/liberty_compare.tcl > $(HANDOFF_BANK)/logs/port_timing_$$corner.log 2>&1 \
	    || { tail -40 $(HANDOFF_BANK)/logs/port_timing_$$corner.log; echo "FAIL: see $(HANDOFF_BANK)/logs/port_timing_$$corner.log"; exit 1; }; \
	  grep -h "^port timing:" $(HANDOFF_BANK)/logs/port_timing_$$corner.log; \
	done
	python3 scripts/liberty_compare.py --design kvs_bank --views $(HANDOFF_BANK)/views --lef $(HANDOFF_BANK)/views/kvs_bank.lef \
	  --routed $(HANDOFF_BANK)/reports --sdc $(BANK_SDC) --corners $(CORNERS) --out $(HANDOFF_BANK)/reports/liberty_compare.txt

# The comparison must refuse a fast partition view without a hold table, a hold arc or a least clock-to-output
# arc, and routed port timing with a line cut short
test-liberty-compare: bank-liberty-compare
	python3 tests/cases/liberty_compare_hold.py --views $(HANDOFF_BANK)/views --routed $(HANDOFF_BANK)/reports \
	  --lef $(HANDOFF_BANK)/views/kvs_bank.lef --sdc $(BANK_SDC) --corner FF --out $(HANDOFF_BANK)/tests

.PHONY: bank-liberty-compare test-liberty-compare

# Flat timing per instance on the flow's own netlists and extracted wires
# The timing script takes one top and one partition parasitics file a call, so each corner is a call of its own.
HANDOFF_FLAT_INPUTS := $(HANDOFF_TOP)/final.v $(HANDOFF_BANK)/final.v $(TOP_SDC) $(TOP_SHIFT_SDC) $(BANK_SDC) $(BANK_SHIFT_SDC) \
  scripts/flat_timing.sh scripts/flat_timing.tcl
HANDOFF_FLAT_SPEFS := $(foreach run,$(HANDOFF_FLAT_RUNS),\
  $(HANDOFF_TOP)/final_$(word 2,$(subst :, ,$(run)))_$(word 1,$(subst :, ,$(run))).spef) \
  $(foreach corner,$(CORNERS),$(HANDOFF_BANK)/final_$(corner).spef)
$(HANDOFF_FLAT)/stamps/flat.hash: $(HANDOFF_TOP)/final.odb $(HANDOFF_BANK)/final.odb $(HANDOFF_TOP)/reports/final.summary \
  $(HANDOFF_BANK)/reports/final.summary FORCE
	$(call content_stamp,$(HANDOFF_FLAT_INPUTS) $(HANDOFF_FLAT_SPEFS),$(HANDOFF_FLAT_RUNS) $(PLATFORM_DIR) $(THREADS))

# Every run goes ahead after a failure, and the target fails at the end.
$(HANDOFF_FLAT)/flat.done: $(HANDOFF_FLAT)/stamps/flat.hash
	@rm -f $@
	@failed=""; \
	for run in $(HANDOFF_FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; log=$(HANDOFF_FLAT)/flat_$${mode}_$$corner.log; \
	  echo "flat timing: kvs in $$mode mode at $$corner"; \
	  env MODES=$$mode CORNERS=$$corner FLAT_OUT=$(HANDOFF_FLAT) FLAT_THREADS=$(THREADS) \
	    FLAT_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM TOP_NETLIST=$(HANDOFF_TOP)/final.v BANK_NETLIST=$(HANDOFF_BANK)/final.v \
	    TOP_SPEF=$(HANDOFF_TOP)/final_$${corner}_$$mode.spef BANK_SPEF=$(HANDOFF_BANK)/final_$$corner.spef \
	    bash scripts/flat_timing.sh > $$log 2>&1 || failed="$$failed $$run"; \
	  grep -h "^flat timing: .* took\|^worst setup\|^result\|^flat timing: PASS\|^flat timing: FAIL" $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: flat timing of$$failed, see $(HANDOFF_FLAT)/flat_*.log"; exit 1; fi
	@touch $@

# Every handed-over view of both levels, the checks and the manifest
handoff: $(HANDOFF_BANK)/final.gds $(HANDOFF_BANK)/views/kvs_bank.lef $(HANDOFF_BANK)/reports/final.summary $(HANDOFF_TOP)/final.gds \
  $(HANDOFF_TOP)/reports/final.summary $(TOP_VIEWS)/kvs.lef check-abstract test-check-abstract liberty-compare test-liberty-compare \
  $(HANDOFF_FLAT)/flat.done
	python3 scripts/handoff.py --out $(HANDOFF) --bank $(HANDOFF_BANK) --top $(HANDOFF_TOP) --flat $(HANDOFF_FLAT) \
	  --corners $(CORNERS) --flat-runs $(HANDOFF_FLAT_RUNS) --run "$(HANDOFF_RUN)"
