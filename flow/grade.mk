# Layout flow of the 1.15 GHz grade
# The grade builds in folders of its own with its own constraints and scripts, so that the 1.06 GHz layouts and
# everything built from them stay as they are.

GRADE_VT_FLAVOURS := LVT RVT SLVT
GRADE_FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="$(GRADE_VT_FLAVOURS)" THREADS=$(THREADS) FLOW_DIR=flow \
  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" PNR_HOOKS=$(PNR_HOOKS)
GRADE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(GRADE_VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
GRADE_GDS_CELLS := $(foreach vt,$(GRADE_VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

# Spare flops stand unclocked and out of the chains until a metal-only change uses them
GRADE_SPARE_FLOPS := --spare 'spare_*' --spare-reason "a spare flop is placed with the first layout for a later metal-only \
  change, and stays unclocked and out of the chains until a change uses it"

# Run one layout stage of the grade
# $(1) is the level's folder, $(2) the stage, $(3) the script, $(4) the environment, $(5) the log lines to show.
define grade_stage
	@echo "$(2): $(notdir $(1))"
	$(call logged,$(1)/logs/$(2).log,env $(4) $(PNR) $(3))
	@grep -h "$(5)" $(1)/logs/$(2).log || true
endef

# ----------------------------------------------------------------------------
# Bank partition

GBANK := build/kvs_bank_1150
GBANK_STAMPS := $(GBANK)/stamps
GBANK_REPORTS := $(GBANK)/reports
GBANK_SDC := constraints/kvs_bank_1150.func.sdc
GBANK_SHIFT_SDC := constraints/kvs_bank.shift.sdc
GBANK_ENV = $(GRADE_FLOW_ENV) BUILD_DIR=$(GBANK) SDC_FILE=$(GBANK_SDC) GRADE_LEVEL=kvs_bank_1150
GBANK_LATE_ENV = $(GBANK_ENV) THREADS=8
GBANK_SETTINGS := flow/kvs_bank/settings.tcl flow/kvs_bank_spares/settings.tcl flow/kvs_bank_1150/settings.tcl \
  flow/common/grade.tcl flow/common/spares.tcl flow/common/port_trees.tcl
GBANK_COMMON := $(PNR_HOOKS) flow/common/platform.tcl flow/common/parasitics.tcl $(GBANK_SETTINGS)
GBANK_LATE_COMMON := $(PNR_HOOKS) flow/kvs_bank/corners.tcl flow/common/parasitics.tcl flow/common/reports.tcl \
  flow/common/layout_checks.tcl $(GBANK_SETTINGS)

.PHONY: grade-bank-synth grade-bank-floorplan grade-bank-place grade-bank-cts grade-bank-grt grade-bank-route \
  grade-bank-eco grade-bank-final grade-bank-gds grade-bank-views grade-bank-layout

# Synthesis at 869 ps with LVT and RVT
GBANK_SYNTH_INPUTS := $(BANK_RTL) $(GBANK_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS) tools/tools.mk
$(GBANK_STAMPS)/synth.hash: $(GBANK_SYNTH_INPUTS) FORCE
	$(call content_stamp,$(GBANK_SYNTH_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(THREADS))

$(GBANK)/synth.v: $(GBANK_STAMPS)/synth.hash
	@echo "synth: kvs_bank_1150"
	@rm -rf $(GBANK)/stages
	$(call logged,$(GBANK)/logs/synth.log,env DESIGN=kvs_bank OUT_DIR=$(GBANK) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILES="$(BANK_RTL)" RESET_INPUTS=rst_n SDC_FILE=$(GBANK_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  STAGES_DIR=$(GBANK)/stages $(SYNTH) $(SYNTH_SCRIPT))
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(GBANK)/logs/synth.log | sed 's/^/synth: /'

grade-bank-synth: $(GBANK)/synth.v

# Floorplan, power grid, pins and scan swap, on the outline of the 1.06 GHz grade
GBANK_FLOORPLAN_INPUTS := $(GBANK)/synth.v $(GBANK_SDC) $(GBANK_COMMON) flow/common/scan_swap.tcl \
  flow/kvs_bank_1150/floorplan.tcl flow/kvs_bank/pdn.tcl flow/kvs_bank/pins.tcl
$(GBANK_STAMPS)/floorplan.hash: $(GBANK_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(GBANK_FLOORPLAN_INPUTS),$(GRADE_FLOW_ENV))

$(GBANK)/floorplan.odb: $(GBANK_STAMPS)/floorplan.hash
	$(call grade_stage,$(GBANK),floorplan,flow/kvs_bank_1150/floorplan.tcl,$(GBANK_ENV),^floorplan:\|^pdn:\|^pins:\|^scan swap:)

grade-bank-floorplan: $(GBANK)/floorplan.odb

# Spare clusters, placement, scan stitching and repair
GBANK_PLACE_INPUTS := $(GBANK)/floorplan.odb $(GBANK_SDC) $(GBANK_COMMON) flow/common/scan_stitch.tcl \
  flow/common/reports.tcl flow/common/layout_checks.tcl flow/kvs_bank_1150/place.tcl
$(GBANK_STAMPS)/place.hash: $(GBANK_PLACE_INPUTS) FORCE
	$(call content_stamp,$(GBANK_PLACE_INPUTS),$(GRADE_FLOW_ENV))

$(GBANK)/place.odb: $(GBANK_STAMPS)/place.hash
	$(call grade_stage,$(GBANK),place,flow/kvs_bank_1150/place.tcl,$(GBANK_ENV),^place:\|^spares:\|^scan stitch:\|^checks:)

grade-bank-place: $(GBANK)/place.odb

# Equivalence of the placed, stitched netlist with the RTL, as for the 1.06 GHz grade
grade-bank-equivalence: $(GBANK)/place.odb
	@echo "equivalence: writing the placed netlist of kvs_bank_1150"
	$(call logged,$(GBANK)/logs/eq_netlist.log,env $(GRADE_FLOW_ENV) EQ_DATABASE=$(GBANK)/place.odb \
	  EQ_REMOVE_PORTS='scan_out\[*\]' EQ_NETLIST=$(GBANK)/place_eq.v $(PNR) flow/common/eq_netlist.tcl)
	@env DESIGN=kvs_bank EQ_DIR=$(GBANK)/equivalence RTL_FILES="$(BANK_RTL)" \
	  LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" STAGES_DIR=$(GBANK)/stages NETLIST=$(GBANK)/place_eq.v \
	  REMOVE_PORT=scan_out CLOCKS=clk CONSTANTS="scan_en: 0" RESET="rst_n: 0" RESET_CYCLES=8 THREADS=$(THREADS) $(EQUIVALENCE)

# Continuous integration: the grade's partition through global placement, its checks and its equivalence
grade-check-place: $(GBANK)/place.odb
	python3 scripts/check_place.py --reports $(GBANK_REPORTS) --log $(GBANK)/logs/place.log \
	  --unmatched $(UNMATCHED_PATTERNS) --unclocked 'spare_*/CLK'

# The gate must refuse an unclocked register that is no spare
grade-test-check-place: $(GBANK)/place.odb
	python3 tests/cases/unclocked_pin.py --reports $(GBANK_REPORTS) --log $(GBANK)/logs/place.log \
	  --unmatched $(UNMATCHED_PATTERNS) --unclocked 'spare_*/CLK' --out $(GBANK)/tests

grade-ci-place: grade-check-place grade-test-check-place grade-bank-equivalence

.PHONY: grade-bank-equivalence grade-check-place grade-test-check-place grade-ci-place

# Clock tree and timing repair at the slow and fast corners, on 8 threads from here on
GBANK_CTS_INPUTS := $(GBANK)/place.odb $(GBANK_SDC) $(GBANK_LATE_COMMON) flow/kvs_bank/clock_report.tcl \
  flow/kvs_bank_1150/cts.tcl
$(GBANK_STAMPS)/cts.hash: $(GBANK_CTS_INPUTS) FORCE
	$(call content_stamp,$(GBANK_CTS_INPUTS),$(GBANK_LATE_ENV))

$(GBANK)/cts.odb: $(GBANK_STAMPS)/cts.hash
	$(call grade_stage,$(GBANK),cts,flow/kvs_bank_1150/cts.tcl,$(GBANK_LATE_ENV),^cts:\|^clock:)

grade-bank-cts: $(GBANK)/cts.odb

# Global routing and repair on the global routes
GBANK_GRT_INPUTS := $(GBANK)/cts.odb $(GBANK_SDC) $(GBANK_LATE_COMMON) flow/kvs_bank_1150/grt.tcl
$(GBANK_STAMPS)/grt.hash: $(GBANK_GRT_INPUTS) FORCE
	$(call content_stamp,$(GBANK_GRT_INPUTS),$(GBANK_LATE_ENV))

$(GBANK)/grt.odb: $(GBANK_STAMPS)/grt.hash
	$(call grade_stage,$(GBANK),grt,flow/kvs_bank_1150/grt.tcl,$(GBANK_LATE_ENV),^grt:\|^route:)

grade-bank-grt: $(GBANK)/grt.odb

# Detailed routing
GBANK_ROUTE_INPUTS := $(GBANK)/grt.odb $(GBANK_COMMON) flow/common/grade_route.tcl
$(GBANK_STAMPS)/route.hash: $(GBANK_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(GBANK_ROUTE_INPUTS),$(GBANK_LATE_ENV))

$(GBANK)/route.odb: $(GBANK_STAMPS)/route.hash
	$(call grade_stage,$(GBANK),route,flow/common/grade_route.tcl,$(GBANK_LATE_ENV),^route:)

grade-bank-route: $(GBANK)/route.odb

# Repair on the extracted routed layout, then fill
GBANK_ECO_INPUTS := $(GBANK)/route.odb $(GBANK_SDC) $(GBANK_LATE_COMMON) flow/common/grade_eco.tcl
$(GBANK_STAMPS)/eco.hash: $(GBANK_ECO_INPUTS) FORCE
	$(call content_stamp,$(GBANK_ECO_INPUTS),$(GBANK_LATE_ENV))

$(GBANK)/final.odb: $(GBANK_STAMPS)/eco.hash
	$(call grade_stage,$(GBANK),eco,flow/common/grade_eco.tcl,$(GBANK_LATE_ENV),^eco:)

grade-bank-eco: $(GBANK)/final.odb

# Timing of the extracted layout, one corner a session
GBANK_FINAL_INPUTS := $(GBANK)/final.odb $(GBANK_SDC) $(GBANK_COMMON) flow/common/reports.tcl \
  flow/kvs_bank/clock_report.tcl flow/kvs_bank_1150/final.tcl
$(GBANK_STAMPS)/final.hash: $(GBANK_FINAL_INPUTS) FORCE
	$(call content_stamp,$(GBANK_FINAL_INPUTS),$(GBANK_LATE_ENV) $(CORNERS))

$(GBANK_REPORTS)/final.summary: $(GBANK_STAMPS)/final.hash
	@rm -f $@
	@for corner in $(CORNERS); do \
	  echo "final: kvs_bank_1150 at $$corner"; \
	  env $(GBANK_LATE_ENV) CORNER=$$corner $(PNR) flow/kvs_bank_1150/final.tcl > $(GBANK)/logs/final_$$corner.log 2>&1 \
	    || { tail -40 $(GBANK)/logs/final_$$corner.log; echo "FAIL: see $(GBANK)/logs/final_$$corner.log"; exit 1; }; \
	  grep -h "^final_\|^clock:" $(GBANK)/logs/final_$$corner.log; \
	done
	@for corner in $(CORNERS); do sed "s/^/$$corner /" $(GBANK_REPORTS)/final_$$corner.summary; done > $@

grade-bank-final: $(GBANK_REPORTS)/final.summary

# Stream of the routed layout with the kit's cell layouts
GBANK_GDS_INPUTS := $(GBANK)/final.odb scripts/stream_gds.py
$(GBANK_STAMPS)/gds.hash: $(GBANK_GDS_INPUTS) FORCE
	$(call content_stamp,$(GBANK_GDS_INPUTS) $(GBANK)/final.def,$(GRADE_GDS_LEFS) $(MACRO_LEFS) $(GRADE_GDS_CELLS))

$(GBANK)/final.gds: $(GBANK_STAMPS)/gds.hash
	@echo "gds: kvs_bank_1150"
	$(call logged,$(GBANK)/logs/gds.log,klayout -zz -r scripts/stream_gds.py -rd def_file=$(GBANK)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GRADE_GDS_LEFS) $(MACRO_LEFS)" \
	  -rd gds_files="$(GRADE_GDS_CELLS)" -rd allow_empty='fakeram_.*')
	@grep -h "^gds:" $(GBANK)/logs/gds.log

grade-bank-gds: $(GBANK)/final.gds

# Abstract and timing models, one corner a session
GBANK_VIEWS_INPUTS := $(GBANK)/final.odb $(GBANK_SDC) $(GBANK_COMMON) flow/common/views_sdc.tcl \
  flow/kvs_bank_1150/final_views.tcl
$(GBANK_STAMPS)/views.hash: $(GBANK_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(GBANK_VIEWS_INPUTS),$(GBANK_LATE_ENV) $(CORNERS))

$(GBANK)/views/kvs_bank.lef: $(GBANK_STAMPS)/views.hash
	@for corner in $(CORNERS); do \
	  echo "views: kvs_bank_1150 at $$corner"; \
	  env $(GBANK_LATE_ENV) CORNER=$$corner $(PNR) flow/kvs_bank_1150/final_views.tcl > $(GBANK)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(GBANK)/logs/views_$$corner.log; echo "FAIL: see $(GBANK)/logs/views_$$corner.log"; exit 1; }; \
	done

grade-bank-views: $(GBANK)/views/kvs_bank.lef

grade-bank-layout: $(GBANK)/final.gds $(GBANK)/views/kvs_bank.lef $(GBANK_REPORTS)/final.summary

# ----------------------------------------------------------------------------
# Top level

GTOP := build/kvs_1150
GTOP_STAMPS := $(GTOP)/stamps
GTOP_REPORTS := $(GTOP)/reports
GTOP_RTL := $(TOP_RTL)
GTOP_SDC := constraints/kvs_1150.func.sdc
GTOP_SHIFT_SDC := constraints/kvs.shift.sdc
GTOP_SETTINGS := flow/kvs/settings.tcl flow/kvs_eco/settings.tcl flow/kvs_1150/settings.tcl flow/common/grade.tcl \
  flow/common/spares.tcl flow/common/port_trees.tcl flow/kvs_1150/trunk.tcl

# Views of the grade's partition
GVIEWS := $(GBANK)/views
GVIEWS_LEF := $(GVIEWS)/kvs_bank.lef
GVIEWS_SLOW_LIB := $(GVIEWS)/kvs_bank_SS.lib
GVIEWS_ALONE := $(GVIEWS)/alone
GVIEWS_BUDGET_LIB := $(GVIEWS)/kvs_bank_SS_budget.lib
GVIEWS_HOLD_LIBS := $(GVIEWS)/kvs_bank_SS_hold_budget.lib $(GVIEWS)/kvs_bank_FF_hold_budget.lib
GVIEWS_CORNER_LIBS := $(foreach corner,$(CORNERS),$(GVIEWS)/kvs_bank_$(corner).lib)

$(GVIEWS_SLOW_LIB): $(GVIEWS_LEF)
	@test -f $@ || { echo "FAIL: $@ is missing"; exit 1; }

# Slack of each partition port at its own budgets, by the flat timing script
$(GVIEWS_ALONE)/pins_kvs_bank_func_%.tsv: $(GVIEWS_LEF) $(GBANK)/final.v $(GBANK_SDC) scripts/flat_timing.tcl
	@echo "alone: kvs_bank_1150 at its budgets, func at $*"
	$(call logged,$(GVIEWS_ALONE)/alone_$*.log,env FLAT_TOP=kvs_bank FLAT_MODE=func FLAT_CORNER=$* FLAT_OUT=$(GVIEWS_ALONE) \
	  FLAT_TOP_NETLIST=$(GBANK)/final.v FLAT_TOP_SPEF=$(GVIEWS)/kvs_bank_$*.spef FLAT_SDC=$(GBANK_SDC) \
	  FLAT_THREADS=$(THREADS) FLAT_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM sta -no_splash -exit scripts/flat_timing.tcl)

# Budget views of the partition for the top's synthesis, placement, setup and hold repair
$(GVIEWS_BUDGET_LIB): $(GVIEWS_SLOW_LIB) $(GVIEWS_ALONE)/pins_kvs_bank_func_SS.tsv scripts/budget_view.py
	python3 scripts/budget_view.py --lib $(GVIEWS_SLOW_LIB) --slack $(GVIEWS_ALONE)/pins_kvs_bank_func_SS.tsv --out $@

.SECONDARY: $(GVIEWS_ALONE)/pins_kvs_bank_func_SS.tsv $(GVIEWS_ALONE)/pins_kvs_bank_func_FF.tsv
$(GVIEWS)/kvs_bank_%_hold_budget.lib: $(GVIEWS_LEF) $(GVIEWS_ALONE)/pins_kvs_bank_func_%.tsv scripts/budget_view.py
	python3 scripts/budget_view.py --check hold --lib $(GVIEWS)/kvs_bank_$*.lib \
	  --slack $(GVIEWS_ALONE)/pins_kvs_bank_func_$*.tsv --out $@

GTOP_ENV = $(GRADE_FLOW_ENV) MACRO_LEFS="$(GVIEWS_LEF)" MACRO_LIBS="$(GVIEWS_BUDGET_LIB)" BUILD_DIR=$(GTOP) \
  SDC_FILE=$(GTOP_SDC) GRADE_LEVEL=kvs_1150
GTOP_LATE_ENV = $(GTOP_ENV) THREADS=8 PARTITION_VIEWS=$(GVIEWS) PARTITION_BUDGET_LIB=$(GVIEWS_BUDGET_LIB) \
  SHIFT_SDC_FILE=$(GTOP_SHIFT_SDC)
GTOP_COMMON := $(PNR_HOOKS) flow/common/platform.tcl flow/common/parasitics.tcl $(GTOP_SETTINGS)
GTOP_LATE_COMMON := $(PNR_HOOKS) $(GTOP_SETTINGS) flow/kvs/corners.tcl flow/common/parasitics.tcl \
  flow/common/reports.tcl flow/common/layout_checks.tcl $(GVIEWS_LEF) $(GVIEWS_CORNER_LIBS) $(GVIEWS_BUDGET_LIB) \
  $(GVIEWS_HOLD_LIBS)

.PHONY: grade-top-synth grade-top-floorplan grade-top-place grade-top-cts grade-top-grt grade-top-route \
  grade-top-eco grade-top-final grade-top-gds grade-top-layout grade-layout

# Synthesis of the spine at 869 ps, with the partition as a black box timed by its budget view
GTOP_SYNTH_INPUTS := $(GTOP_RTL) $(GTOP_SDC) $(SYNTH_SCRIPT) $(GVIEWS_LEF) $(GVIEWS_BUDGET_LIB) tools/tools.mk
$(GTOP_STAMPS)/synth.hash: $(GTOP_SYNTH_INPUTS) FORCE
	$(call content_stamp,$(GTOP_SYNTH_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(THREADS))

$(GTOP)/synth.v: $(GTOP_STAMPS)/synth.hash
	@echo "synth: kvs_1150"
	@rm -rf $(GTOP)/stages
	$(call logged,$(GTOP)/logs/synth.log,env DESIGN=kvs OUT_DIR=$(GTOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) MACRO_LIBS="$(GVIEWS_BUDGET_LIB)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  RTL_FILES="$(GTOP_RTL)" BLACKBOXES=kvs_bank RESET_INPUTS="rst_n presetn" SDC_FILE=$(GTOP_SDC) \
	  SDC_HELPER_DIR=$(SDC_HELPER_DIR) STAGES_DIR=$(GTOP)/stages $(SYNTH) $(SYNTH_SCRIPT))
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(GTOP)/logs/synth.log | sed 's/^/synth: /'

grade-top-synth: $(GTOP)/synth.v

# Floorplan, partitions, power grid, bump points, pins and scan swap, by the 1.06 GHz grade's scripts
GTOP_FLOORPLAN_INPUTS := $(GTOP)/synth.v $(GTOP_SDC) $(GTOP_COMMON) $(GVIEWS_LEF) $(GVIEWS_BUDGET_LIB) \
  flow/common/scan_swap.tcl flow/kvs/floorplan.tcl flow/kvs/pdn.tcl flow/kvs/pins.tcl
$(GTOP_STAMPS)/floorplan.hash: $(GTOP_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(GTOP_FLOORPLAN_INPUTS),$(GTOP_ENV))

$(GTOP)/floorplan.odb: $(GTOP_STAMPS)/floorplan.hash
	$(call grade_stage,$(GTOP),floorplan,flow/kvs/floorplan.tcl,$(GTOP_ENV),^floorplan:\|^pdn:\|^pins:\|^scan swap:)

grade-top-floorplan: $(GTOP)/floorplan.odb

# Spare clusters, placement of the spine, scan stitching and repair
GTOP_PLACE_INPUTS := $(GTOP)/floorplan.odb $(GTOP_SDC) $(GTOP_COMMON) $(GVIEWS_LEF) $(GVIEWS_BUDGET_LIB) \
  flow/common/reports.tcl flow/common/layout_checks.tcl flow/kvs/scan_stitch.tcl flow/kvs/spine_paths.tcl \
  flow/kvs/centre_registers.tcl flow/kvs/pin_table.tcl flow/kvs_1150/place.tcl
$(GTOP_STAMPS)/place.hash: $(GTOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$(GTOP_PLACE_INPUTS),$(GTOP_ENV))

$(GTOP)/place.odb: $(GTOP_STAMPS)/place.hash
	$(call grade_stage,$(GTOP),place,flow/kvs_1150/place.tcl,$(GTOP_ENV),^place:\|^spares:\|^trunk:\|^scan stitch:\|^spine paths:)

grade-top-place: $(GTOP)/place.odb

# Clock trunk and trees, repair at both corners, then hold in the shift mode
GTOP_CTS_INPUTS := $(GTOP)/place.odb $(GTOP_SDC) $(GTOP_SHIFT_SDC) $(GTOP_LATE_COMMON) flow/kvs/clock_report.tcl \
  flow/kvs/scan_enable_report.tcl flow/kvs/column_balance.tcl flow/kvs_1150/cts.tcl flow/kvs/cts_shift.tcl
$(GTOP_STAMPS)/cts.hash: $(GTOP_CTS_INPUTS) FORCE
	$(call content_stamp,$(GTOP_CTS_INPUTS),$(GTOP_LATE_ENV))

$(GTOP)/cts.odb: $(GTOP_STAMPS)/cts.hash
	$(call grade_stage,$(GTOP),cts,flow/kvs_1150/cts.tcl,$(GTOP_LATE_ENV),^cts:\|^clock:\|^scan enable:)
	$(call grade_stage,$(GTOP),cts_shift,flow/kvs/cts_shift.tcl,$(GTOP_LATE_ENV),^cts shift:)

grade-top-cts: $(GTOP)/cts.odb

# Global routing up to M7 and the columns balanced again
GTOP_GRT_INPUTS := $(GTOP)/cts.odb $(GTOP_SDC) $(GTOP_LATE_COMMON) flow/kvs/clock_report.tcl flow/kvs/column_balance.tcl \
  flow/kvs_1150/grt.tcl
$(GTOP_STAMPS)/grt.hash: $(GTOP_GRT_INPUTS) FORCE
	$(call content_stamp,$(GTOP_GRT_INPUTS),$(GTOP_LATE_ENV))

$(GTOP)/grt.odb: $(GTOP_STAMPS)/grt.hash
	$(call grade_stage,$(GTOP),grt,flow/kvs_1150/grt.tcl,$(GTOP_LATE_ENV),^grt:\|^route:\|^trunk:\|^balance)

grade-top-grt: $(GTOP)/grt.odb

# Detailed routing, the trunk first
GTOP_ROUTE_INPUTS := $(GTOP)/grt.odb $(GTOP_COMMON) flow/common/grade_route.tcl
$(GTOP_STAMPS)/route.hash: $(GTOP_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(GTOP_ROUTE_INPUTS),$(GTOP_LATE_ENV))

$(GTOP)/route.odb: $(GTOP_STAMPS)/route.hash
	$(call grade_stage,$(GTOP),route,flow/common/grade_route.tcl,$(GTOP_LATE_ENV),^route:)

grade-top-route: $(GTOP)/route.odb

# Repair on the extracted routed layout, then fill
GTOP_ECO_INPUTS := $(GTOP)/route.odb $(GTOP_SDC) $(GTOP_LATE_COMMON) flow/common/grade_eco.tcl
$(GTOP_STAMPS)/eco.hash: $(GTOP_ECO_INPUTS) FORCE
	$(call content_stamp,$(GTOP_ECO_INPUTS),$(GTOP_LATE_ENV))

$(GTOP)/final.odb: $(GTOP_STAMPS)/eco.hash
	$(call grade_stage,$(GTOP),eco,flow/common/grade_eco.tcl,$(GTOP_LATE_ENV),^eco:)

grade-top-eco: $(GTOP)/final.odb

# Timing of the extracted layout, one corner a session, in both modes
GTOP_FINAL_INPUTS := $(GTOP)/final.odb $(GTOP_SDC) $(GTOP_SHIFT_SDC) $(GTOP_COMMON) $(GVIEWS_CORNER_LIBS) \
  flow/common/reports.tcl flow/kvs/clock_report.tcl flow/kvs_1150/final.tcl
$(GTOP_STAMPS)/final.hash: $(GTOP_FINAL_INPUTS) FORCE
	$(call content_stamp,$(GTOP_FINAL_INPUTS),$(GTOP_LATE_ENV) $(TOP_FINAL_RUNS))

$(GTOP_REPORTS)/final.summary: $(GTOP_STAMPS)/final.hash
	@rm -f $@
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  sdc=$$([ $$mode = func ] && echo $(GTOP_SDC) || echo $(GTOP_SHIFT_SDC)); \
	  echo "final: kvs_1150 in $$mode mode at $$corner"; \
	  env $(GTOP_LATE_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc MACRO_LIBS=$(GVIEWS)/kvs_bank_$$corner.lib \
	    $(PNR) flow/kvs_1150/final.tcl > $(GTOP)/logs/final_$${corner}_$$mode.log 2>&1 \
	    || { tail -40 $(GTOP)/logs/final_$${corner}_$$mode.log; echo "FAIL: see $(GTOP)/logs/final_$${corner}_$$mode.log"; exit 1; }; \
	  grep -h "^final_\|^clock:" $(GTOP)/logs/final_$${corner}_$$mode.log; \
	done
	@for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; sed "s/^/$$mode $$corner /" $(GTOP_REPORTS)/final_$${corner}_$$mode.summary; \
	done > $@

grade-top-final: $(GTOP_REPORTS)/final.summary

# Stream of the routed top with the grade's partition stream
GTOP_GDS_INPUTS := $(GTOP)/final.odb $(GBANK)/final.gds scripts/stream_gds.py
$(GTOP_STAMPS)/gds.hash: $(GTOP_GDS_INPUTS) FORCE
	$(call content_stamp,$(GTOP_GDS_INPUTS) $(GTOP)/final.def $(GVIEWS_LEF),$(GRADE_GDS_LEFS) $(GRADE_GDS_CELLS))

$(GTOP)/final.gds: $(GTOP_STAMPS)/gds.hash
	@echo "gds: kvs_1150"
	$(call logged,$(GTOP)/logs/gds.log,klayout -zz -r scripts/stream_gds.py -rd def_file=$(GTOP)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GRADE_GDS_LEFS) $(GVIEWS_LEF)" \
	  -rd gds_files="$(GRADE_GDS_CELLS)" -rd block_files=$(GBANK)/final.gds -rd allow_empty='fakeram_.*')
	@grep -h "^gds:" $(GTOP)/logs/gds.log

grade-top-gds: $(GTOP)/final.gds

grade-top-layout: $(GTOP)/final.gds $(GTOP_REPORTS)/final.summary

# Both levels of the grade
grade-layout: grade-bank-layout grade-top-layout

# Table of the top's released pins, from the floorplan of T27
# Both grades keep the port placement of T27. The table is committed, and this target writes it anew from T27's
# floorplan, which commit f012012 builds into build/kvs/floorplan.def: give that file as PIN_TABLE_DEF.
pin-table:
	@test -n "$(PIN_TABLE_DEF)" || { echo "FAIL: PIN_TABLE_DEF must name the floorplan DEF of T27"; exit 1; }
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --out flow/kvs/pin_table.tcl --run T27

.PHONY: pin-table

# ----------------------------------------------------------------------------
# Hand-off of the grade, beside that of the 1.06 GHz grade

GHANDOFF := build/handoff_1150
GHANDOFF_FLAT := build/handoff_flat_1150
GTOP_VIEWS := $(GTOP)/views
GTOP_VIEWS_ENV = $(GTOP_ENV) PARTITION_VIEWS=$(GVIEWS) MACRO_LEFS=$(GVIEWS_LEF)
GTOP_FINAL_SPEFS := $(foreach corner,$(CORNERS),$(GTOP)/final_$(corner)_func.spef)
GTOP_VIEWS_INPUTS := $(GTOP)/final.odb $(GTOP_SDC) $(GTOP_COMMON) $(GVIEWS_LEF) $(GVIEWS_CORNER_LIBS) \
  flow/common/views_sdc.tcl flow/kvs/final_views.tcl

.PHONY: grade-top-views grade-check-abstract grade-liberty-compare grade-handoff

# Abstract and timing models of the top, one corner a session, on the wires of the final timing
$(GTOP_STAMPS)/views.hash: $(GTOP_VIEWS_INPUTS) $(GTOP_REPORTS)/final.summary FORCE
	$(call content_stamp,$(GTOP_VIEWS_INPUTS) $(GTOP_FINAL_SPEFS),$(GTOP_VIEWS_ENV) $(CORNERS))

$(GTOP_VIEWS)/kvs.lef: $(GTOP_STAMPS)/views.hash
	@for corner in $(CORNERS); do \
	  echo "views: kvs_1150 at $$corner"; \
	  env $(GTOP_VIEWS_ENV) CORNER=$$corner MACRO_LIBS=$(GVIEWS)/kvs_bank_$$corner.lib \
	    $(PNR) flow/kvs/final_views.tcl > $(GTOP)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(GTOP)/logs/views_$$corner.log; echo "FAIL: see $(GTOP)/logs/views_$$corner.log"; exit 1; }; \
	  grep -h "^views:" $(GTOP)/logs/views_$$corner.log; \
	done

grade-top-views: $(GTOP_VIEWS)/kvs.lef

# Abstracts against the floorplan: outline, pin sides and layers, obstructions, supply pins
grade-check-abstract: $(GVIEWS_LEF) $(GTOP_VIEWS)/kvs.lef
	python3 scripts/check_abstract.py --lef $(GVIEWS_LEF) --settings flow/kvs_bank/settings.tcl
	python3 scripts/check_abstract.py --lef $(GTOP_VIEWS)/kvs.lef --settings flow/kvs/settings.tcl \
	  --floorplan-def $(GTOP)/floorplan.def

# Timing models of both levels against their routed port timing, one corner a session
grade-liberty-compare: $(GVIEWS_LEF) $(GTOP_VIEWS)/kvs.lef
	@for corner in $(CORNERS); do \
	  echo "port timing: kvs_bank_1150 at $$corner"; \
	  env $(GBANK_ENV) CORNER=$$corner DESIGN=kvs_bank VIEWS_SDC=$(GVIEWS)/kvs_bank.views.sdc \
	    VIEWS_SPEF=$(GVIEWS)/kvs_bank_$$corner.spef PORT_TIMING=$(GBANK_REPORTS)/port_timing_$$corner.tsv \
	    $(PNR) scripts/liberty_compare.tcl > $(GBANK)/logs/port_timing_$$corner.log 2>&1 \
	    || { tail -40 $(GBANK)/logs/port_timing_$$corner.log; echo "FAIL: see $(GBANK)/logs/port_timing_$$corner.log"; exit 1; }; \
	  grep -h "^port timing:" $(GBANK)/logs/port_timing_$$corner.log; \
	done
	python3 scripts/liberty_compare.py --design kvs_bank --views $(GVIEWS) --lef $(GVIEWS_LEF) \
	  --routed $(GBANK_REPORTS) --sdc $(GBANK_SDC) --corners $(CORNERS) --out $(GBANK_REPORTS)/liberty_compare.txt
	@for corner in $(CORNERS); do \
	  echo "port timing: kvs_1150 at $$corner"; \
	  env $(GTOP_VIEWS_ENV) CORNER=$$corner MACRO_LIBS=$(GVIEWS)/kvs_bank_$$corner.lib DESIGN=kvs \
	    VIEWS_SDC=$(GTOP_VIEWS)/kvs.views.sdc VIEWS_SPEF=$(GTOP)/final_$${corner}_func.spef \
	    PORT_TIMING=$(GTOP_REPORTS)/port_timing_$$corner.tsv \
	    $(PNR) scripts/liberty_compare.tcl > $(GTOP)/logs/port_timing_$$corner.log 2>&1 \
	    || { tail -40 $(GTOP)/logs/port_timing_$$corner.log; echo "FAIL: see $(GTOP)/logs/port_timing_$$corner.log"; exit 1; }; \
	  grep -h "^port timing:" $(GTOP)/logs/port_timing_$$corner.log; \
	done
	python3 scripts/liberty_compare.py --design kvs --views $(GTOP_VIEWS) --lef $(GTOP_VIEWS)/kvs.lef \
	  --routed $(GTOP_REPORTS) --sdc $(GTOP_SDC) --corners $(CORNERS) --out $(GTOP_REPORTS)/liberty_compare.txt

# Flat timing per instance on the flow's own netlists and extracted wires
GHANDOFF_FLAT_INPUTS := $(GTOP)/final.v $(GBANK)/final.v $(GTOP_SDC) $(GTOP_SHIFT_SDC) $(GBANK_SDC) $(GBANK_SHIFT_SDC) \
  scripts/flat_timing.sh scripts/flat_timing.tcl
GHANDOFF_FLAT_SPEFS := $(foreach run,$(HANDOFF_FLAT_RUNS),\
  $(GTOP)/final_$(word 2,$(subst :, ,$(run)))_$(word 1,$(subst :, ,$(run))).spef) \
  $(foreach corner,$(CORNERS),$(GBANK)/final_$(corner).spef)
$(GHANDOFF_FLAT)/stamps/flat.hash: $(GTOP)/final.odb $(GBANK)/final.odb $(GTOP_REPORTS)/final.summary \
  $(GBANK_REPORTS)/final.summary FORCE
	$(call content_stamp,$(GHANDOFF_FLAT_INPUTS) $(GHANDOFF_FLAT_SPEFS),$(HANDOFF_FLAT_RUNS) $(PLATFORM_DIR) $(THREADS))

# Every run goes ahead after a failure, and the target fails at the end.
$(GHANDOFF_FLAT)/flat.done: $(GHANDOFF_FLAT)/stamps/flat.hash
	@rm -f $@
	@failed=""; \
	for run in $(HANDOFF_FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; log=$(GHANDOFF_FLAT)/flat_$${mode}_$$corner.log; \
	  echo "flat timing: kvs_1150 in $$mode mode at $$corner"; \
	  env MODES=$$mode CORNERS=$$corner FLAT_OUT=$(GHANDOFF_FLAT) FLAT_THREADS=$(THREADS) \
	    FLAT_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM TOP_NETLIST=$(GTOP)/final.v BANK_NETLIST=$(GBANK)/final.v \
	    TOP_SPEF=$(GTOP)/final_$${corner}_$$mode.spef BANK_SPEF=$(GBANK)/final_$$corner.spef \
	    BANK_FUNC_SDC=$(GBANK_SDC) TOP_FUNC_SDC=$(GTOP_SDC) bash scripts/flat_timing.sh > $$log 2>&1 \
	    || failed="$$failed $$run"; \
	  grep -h "^flat timing: .* took\|^worst setup\|^result\|^flat timing: PASS\|^flat timing: FAIL" $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: flat timing of$$failed, see $(GHANDOFF_FLAT)/flat_*.log"; exit 1; fi
	@touch $@

# Every handed-over view of both levels of the grade, the checks and the manifest
grade-handoff: $(GBANK)/final.gds $(GVIEWS_LEF) $(GBANK_REPORTS)/final.summary $(GTOP)/final.gds \
  $(GTOP_REPORTS)/final.summary $(GTOP_VIEWS)/kvs.lef grade-check-abstract grade-liberty-compare \
  $(GHANDOFF_FLAT)/flat.done
	python3 scripts/handoff.py --out $(GHANDOFF) --bank $(GBANK) --top $(GTOP) --flat $(GHANDOFF_FLAT) \
	  --corners $(CORNERS) --flat-runs $(HANDOFF_FLAT_RUNS) --run "$(HANDOFF_RUN)" \
	  --sdc kvs_bank.func=$(GBANK_SDC) --sdc kvs.func=$(GTOP_SDC) --grade "1.15 GHz, clk 869 ps"

# The 1.06 GHz hand-off, then the grade's beside it
handoff: grade-handoff

# Picture of the grade's routed top, for the README
grade-top-picture: $(GTOP)/final.odb
	@echo "picture: routed kvs_1150"
	@mkdir -p doc/images
	$(call logged,$(GTOP)/logs/routed_picture.log,env QT_QPA_PLATFORM=offscreen $(GTOP_ENV) PICTURE_DEF=$(GTOP)/final.def \
	  PICTURE_RESOLUTION=0.5 PICTURE_PNG=doc/images/kvs_1150_routed.png openroad -no_init -exit scripts/layout_picture.tcl)
	@echo "picture: wrote doc/images/kvs_1150_routed.png"

.PHONY: grade-top-picture
