# Sohar-KVS build

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/bank_eco.mk
include flow/bank_sizing.mk
include flow/rev3.mk
include flow/grade.mk

SIGNOFF := signoff
SIGNOFF_CORES := 8
SIGNOFF_OUT := build/signoff-runs

.PHONY: all ci model bench mutants mutant-proof coverage early signoff signoff-levels own-checks clean

all: ci

# Protocol models (outside CI: needs the rumur package)
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/run_models.sh

# Testbench on the RTL at both levels
# The spared configurations take the RTL and bench of kvs_bank and kvs_eco, so their runs check lock and design.
bench: eco-sources rev3-sources
	$(SIGNOFF) run signoff/kvs_bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-bench
	$(SIGNOFF) run signoff/kvs.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-bench
	$(SIGNOFF) run signoff/kvs_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_eco-bench
	$(SIGNOFF) run signoff/kvs_bank_spares.toml --only lock,design -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank_spares-design
	$(SIGNOFF) run signoff/kvs_eco_spares.toml --only lock,design -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_eco_spares-design
	$(SIGNOFF) run signoff/kvs_rev3.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_rev3-bench
	$(SIGNOFF) run signoff/kvs_bank_1150.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/kvs_bank_1150-bench
	$(SIGNOFF) run signoff/kvs_1150.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_1150-bench

# Mutants of the RTL at both levels
mutants: eco-sources rev3-sources
	$(SIGNOFF) run signoff/kvs_bank.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-mutants
	$(SIGNOFF) run signoff/kvs.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-mutants
	$(SIGNOFF) run signoff/kvs_eco.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_eco-mutants
	$(SIGNOFF) run signoff/kvs_rev3.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_rev3-mutants

# Proof that the surviving top mutant changes no output, beside a mutated copy that must be refused
mutant-proof:
	env LIB_FILES="$(SLOW_LIBS)" THREADS=$(THREADS) $(MUTANT_PROOF)

# Line and branch coverage at both levels
coverage: eco-sources rev3-sources
	$(SIGNOFF) run signoff/kvs_bank.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-coverage
	$(SIGNOFF) run signoff/kvs.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-coverage
	$(SIGNOFF) run signoff/kvs_eco.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_eco-coverage
	$(SIGNOFF) run signoff/kvs_rev3.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_rev3-coverage

# Constraints and taps before routing: the placed partitions and the synthesized tops
early: $(BANK)/place.odb $(TOP)/synth.v $(ECO)/synth.v $(GBANK)/place.odb
	$(SIGNOFF) run signoff/kvs_bank.toml --early $(BANK)/place.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-early
	$(SIGNOFF) run signoff/kvs_bank_1150.toml --early $(GBANK)/place.def -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/kvs_bank_1150-early
	$(SIGNOFF) run signoff/kvs.toml --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-early
	$(SIGNOFF) run signoff/kvs_eco.toml --early $(ECO)/synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_eco-early

# Everything CI runs on a landing
ci: bench mutants coverage ci-place grade-ci-place early mutant-proof

# Every level from a clean checkout to GDS, then the sign-off of each configuration and the project's own checks
# Releases 1.1 (kvs_bank, kvs), 1.2 (kvs_eco, on B9), 1.3 (kvs_bank_spares, kvs_eco_spares), 1.4 (kvs_rev3) and 1.5
# (the 1.15 GHz grade, kvs_bank_1150 and kvs_1150) are signed off.
# The partition's whole run goes to its default folder, where the top's levels check reads it.
signoff: signoff-levels own-checks

signoff-levels: $(BANK)/final.gds $(BANK)/views/kvs_bank.lef $(TOP)/final.gds eco-sources eco-layout spares-layout \
  rev3-sources rev3-layout grade-layout
	$(SIGNOFF) run signoff/kvs_bank.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_eco.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_bank_spares.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_eco_spares.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_rev3.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_bank_1150.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_1150.toml -j $(SIGNOFF_CORES)

# The 1.15 GHz grade alone, from a clean checkout to its sign-off and its own checks
signoff-grade: grade-layout
	$(SIGNOFF) run signoff/kvs_bank_1150.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_1150.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory own-checks-1.5

# Scan shift through every chain, the four-state reset check, SLVT share, flat timing and the floorplan targets
# The five releases' pairs are checked side by side, each pair's lines kept together in the log.
MACRO_MODEL := model/fakeram_256x128.v
own-checks: signoff-levels
	$(MAKE) --no-print-directory -j5 --output-sync=target own-checks-1.1 own-checks-1.2 own-checks-1.3 own-checks-1.4 \
	  own-checks-1.5

# Release 1.1: B9 and T27
own-checks-1.1:
	python3 scripts/scan_shift.py --netlist $(BANK)/final.v --macro-model $(MACRO_MODEL)
	python3 scripts/scan_shift.py --netlist $(TOP)/final.v --partition $(BANK)/final.v --macro-model $(MACRO_MODEL)
	python3 tools/xcheck/xcheck.py --netlist $(BANK)/final.v --macro-model $(MACRO_MODEL)
	python3 tools/xcheck/xcheck.py --netlist $(TOP)/final.v --partition $(BANK)/final.v --macro-model $(MACRO_MODEL)
	python3 scripts/slvt_share.py --def $(BANK)/final.def
	python3 scripts/slvt_share.py --def $(TOP)/final.def
	TOP_RUN=build/signoff/kvs BANK_RUN=build/signoff/kvs_bank bash scripts/flat_timing.sh
	python3 scripts/level_checks.py --bank-run build/signoff/kvs_bank --top-run build/signoff/kvs

# Release 1.2: E7 with B9
own-checks-1.2:
	python3 scripts/scan_shift.py --netlist $(ECO)/final.v --partition $(BANK)/final.v --macro-model $(MACRO_MODEL) \
	  --work $(ECO)/scan_shift $(ECO_SPARE_FLOPS)
	python3 tools/xcheck/xcheck.py --netlist $(ECO)/final.v --partition $(BANK)/final.v --macro-model $(MACRO_MODEL) \
	  --work $(ECO)/xcheck
	python3 scripts/slvt_share.py --def $(ECO)/final.def
	TOP_RUN=build/signoff/kvs_eco BANK_RUN=build/signoff/kvs_bank FLAT_OUT=build/flat_timing_eco bash scripts/flat_timing.sh
	python3 scripts/level_checks.py --bank-run build/signoff/kvs_bank --top-run build/signoff/kvs_eco

# Release 1.3: E7 with the spared partition
own-checks-1.3:
	python3 scripts/scan_shift.py --netlist $(SPARED)/final.v --macro-model $(MACRO_MODEL) --work $(SPARED)/scan_shift \
	  $(ECO_SPARE_FLOPS)
	python3 scripts/scan_shift.py --netlist $(ECO)/final.v --partition $(SPARED)/final.v --macro-model $(MACRO_MODEL) \
	  --work $(SPARED_TOP)/scan_shift $(ECO_SPARE_FLOPS)
	python3 tools/xcheck/xcheck.py --netlist $(SPARED)/final.v --macro-model $(MACRO_MODEL) --work $(SPARED)/xcheck
	python3 tools/xcheck/xcheck.py --netlist $(ECO)/final.v --partition $(SPARED)/final.v --macro-model $(MACRO_MODEL) \
	  --work $(SPARED_TOP)/xcheck
	python3 scripts/slvt_share.py --def $(SPARED)/final.def
	TOP_RUN=build/signoff/kvs_eco_spares BANK_RUN=build/signoff/kvs_bank_spares FLAT_OUT=build/flat_timing_spares \
	  bash scripts/flat_timing.sh
	python3 scripts/level_checks.py --bank-run build/signoff/kvs_bank_spares --top-run build/signoff/kvs_eco_spares
	$(MAKE) --no-print-directory test-bank-spares-check

# Release 1.4: revision 3 in metal only on E7, with the spared partition
# The spares that the change uses are clocked and chained, so the spare pattern finds only those that are left.
own-checks-1.4:
	python3 scripts/scan_shift.py --netlist $(REV3)/final.v --partition $(SPARED)/final.v --macro-model $(MACRO_MODEL) \
	  --design designs/kvs_rev3.json --work $(REV3)/scan_shift $(ECO_SPARE_FLOPS)
	python3 tools/xcheck/xcheck.py --netlist $(REV3)/final.v --partition $(SPARED)/final.v --macro-model $(MACRO_MODEL) \
	  --design designs/kvs_rev3.json --work $(REV3)/xcheck
	python3 scripts/slvt_share.py --def $(REV3)/final.def
	TOP_RUN=build/signoff/kvs_rev3 BANK_RUN=build/signoff/kvs_bank_spares FLAT_OUT=build/flat_timing_rev3 \
	  bash scripts/flat_timing.sh
	python3 scripts/level_checks.py --bank-run build/signoff/kvs_bank_spares --top-run build/signoff/kvs_rev3
	$(MAKE) --no-print-directory test-metal-check

# Release 1.5: the 1.15 GHz grade, both levels with their spares from the first layout
own-checks-1.5:
	python3 scripts/scan_shift.py --netlist $(GBANK)/final.v --macro-model $(MACRO_MODEL) --work $(GBANK)/scan_shift \
	  $(GRADE_SPARE_FLOPS)
	python3 scripts/scan_shift.py --netlist $(GTOP)/final.v --partition $(GBANK)/final.v --macro-model $(MACRO_MODEL) \
	  --design designs/kvs_1150.json --work $(GTOP)/scan_shift $(GRADE_SPARE_FLOPS)
	python3 tools/xcheck/xcheck.py --netlist $(GBANK)/final.v --macro-model $(MACRO_MODEL) --design designs/kvs_bank_1150.json \
	  --work $(GBANK)/xcheck
	python3 tools/xcheck/xcheck.py --netlist $(GTOP)/final.v --partition $(GBANK)/final.v --macro-model $(MACRO_MODEL) \
	  --design designs/kvs_1150.json --work $(GTOP)/xcheck
	python3 scripts/slvt_share.py --def $(GBANK)/final.def
	python3 scripts/slvt_share.py --def $(GTOP)/final.def
	TOP_RUN=build/signoff/kvs_1150 BANK_RUN=build/signoff/kvs_bank_1150 FLAT_OUT=build/flat_timing_1150 \
	  BANK_FUNC_SDC=$(GBANK_SDC) TOP_FUNC_SDC=$(GTOP_SDC) bash scripts/flat_timing.sh
	python3 scripts/level_checks.py --bank-run build/signoff/kvs_bank_1150 --top-run build/signoff/kvs_1150

.PHONY: own-checks-1.1 own-checks-1.2 own-checks-1.3 own-checks-1.4 own-checks-1.5 signoff-grade

clean:
	rm -rf build/*
