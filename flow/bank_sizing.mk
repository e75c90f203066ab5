# Spare sizing of the partition

# Sizing cases, one patch each on the release 1.1 partition RTL
# Each case is synthesized onto the spare types alone and cut at the nets of B9's routed netlist, as
# eco-spare-sizing does for the spine.
BANK_SIZING ?= build/kvs_bank_spares/spare_sizing
BANK_SIZING_CASES := $(basename $(notdir $(sort $(wildcard bank_eco/sizing/*.patch))))
BANK_SIZING_DIRS := $(addprefix $(BANK_SIZING)/,$(BANK_SIZING_CASES))

$(if $(ECO_SPARE_TYPES),,$(error flow/bank_sizing.mk needs ECO_SPARE_TYPES from flow/eco.mk))

# Spare types of the partition
# B9's synthesis holds no flop but DFFHQNx1, whose synchronous reset is logic in front of D, so synthesis needs
# no type beyond the spine's set. The flop with asynchronous set and reset serves only the spine's reset
# synchronizers and is left out, so that every new flop maps onto the cluster's scan flop.
BANK_SPARE_TYPES := $(filter-out DFFASRHQNx1_ASAP7_75t_R,$(ECO_SPARE_TYPES))

# Bar every kit cell but the spare types
$(BANK_SIZING)/dont_use.txt: flow/eco.mk flow/bank_sizing.mk scripts/liberty.py
	@mkdir -p $(@D)
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import liberty; \
	  cells = liberty.read_cells(liberty.library_files("$(PLATFORM_DIR)", "$(VT_FLAVOURS)".split())); \
	  print(" ".join(sorted(name for name in cells if name not in "$(BANK_SPARE_TYPES)".split())))' > $@

# Check that the cut is made against B9
# The partition is read as it stands and never rebuilt from here, so its files must match B9's sums.
$(BANK_SIZING)/start.hash: bank_eco/start.sha256 FORCE
	@sha256sum --check --status bank_eco/start.sha256 || { echo "FAIL: $(BANK) is not B9 bit for bit"; exit 1; }
	$(call content_stamp,$(BANK)/synth.v $(BANK)/final.v,B9)

# Hash each case's patch with the partition's synthesis inputs and settings
$(addsuffix /synth.hash,$(BANK_SIZING_DIRS)): $(BANK_SIZING)/%/synth.hash: bank_eco/sizing/%.patch \
  $(BANK_SYNTH_INPUTS) $(BANK_SIZING)/dont_use.txt FORCE
	$(call content_stamp,$< $(BANK_SYNTH_INPUTS) $(BANK_SIZING)/dont_use.txt,$(VT_FLAVOURS) $(THREADS))

# Patch a copy of the partition RTL and synthesize it onto the spare types
$(addsuffix /synth.v,$(BANK_SIZING_DIRS)): $(BANK_SIZING)/%/synth.v: $(BANK_SIZING)/%/synth.hash
	@echo "bank sizing: $*: patch a copy of the partition RTL"
	@rm -rf $(@D)/src
	@mkdir -p $(@D)/src
	@cp --parents $(BANK_RTL) $(@D)/src/
	@patch -d $(@D)/src -p1 --no-backup-if-mismatch --quiet < bank_eco/sizing/$*.patch \
	  || { echo "FAIL: bank_eco/sizing/$*.patch does not apply to the release 1.1 RTL"; exit 1; }
	@echo "bank sizing: $*: synthesize onto the spare types"
	@start=$$(date +%s%N); \
	env DESIGN=kvs_bank OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) \
	  MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$$(cat $(BANK_SIZING)/dont_use.txt)" \
	  RTL_FILES="$(addprefix $(@D)/src/,$(BANK_RTL))" RESET_INPUTS=rst_n SDC_FILE=$(BANK_SDC) \
	  SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; echo "FAIL: see $(@D)/synth.log"; exit 1; }; \
	echo "bank sizing: $*: synthesis took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@grep -h "^cells\|^registers\|^cpu" $(@D)/synth.log | sed 's/^/bank sizing: $*: /'

# Cut the changed cones at the nets of B9
$(addsuffix /change.json,$(BANK_SIZING_DIRS)): $(BANK_SIZING)/%/change.json: $(BANK_SIZING)/%/synth.v \
  $(BANK_SIZING)/start.hash scripts/eco_cones.py scripts/netlist.py scripts/liberty.py
	@echo "bank sizing: $*: changed cones against B9"
	$(call logged,$(@D)/cones.log,python3 scripts/eco_cones.py --top kvs_bank --old $(BANK)/synth.v --new $< \
	  --layout $(BANK)/final.v --platform-dir $(PLATFORM_DIR) --flavours "$(VT_FLAVOURS)" --block-lef $(MACRO_LEFS) \
	  --out $@)
	@grep -h "endpoints:\|taken over\|to copy" $(@D)/cones.log | sed 's/^eco cones: \[ *[0-9.]* s\]/bank sizing: $*:/'

# Print each case and the table of gates by type
bank-spare-sizing: $(addsuffix /change.json,$(BANK_SIZING_DIRS)) scripts/bank_sizing.py
	@test -n "$(BANK_SIZING_CASES)" || { echo "FAIL: no patch in bank_eco/sizing"; exit 1; }
	python3 scripts/bank_sizing.py --sizing $(BANK_SIZING) --cases "$(BANK_SIZING_CASES)" \
	  --spare-types "$(BANK_SPARE_TYPES)" --platform-dir $(PLATFORM_DIR) --flavours "$(VT_FLAVOURS)" \
	  --macro-model $(MACRO_MODEL) --out $(BANK_SIZING)/sizing.txt

.PHONY: bank-spare-sizing
