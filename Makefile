# Sohar-KVS build

include tools/tools.mk
include flow/flow.mk
include flow/bank_eco.mk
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
# The spared partition takes the RTL and bench of kvs_bank, so its run checks lock and design.
bench:
	$(SIGNOFF) run signoff/kvs_bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-bench
	$(SIGNOFF) run signoff/kvs.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-bench
	$(SIGNOFF) run signoff/kvs_bank_spares.toml --only lock,design -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank_spares-design
	$(SIGNOFF) run signoff/kvs_bank_1150.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/kvs_bank_1150-bench
	$(SIGNOFF) run signoff/kvs_1150.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_1150-bench

# Mutants of the RTL at both levels
mutants:
	$(SIGNOFF) run signoff/kvs_bank.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-mutants
	$(SIGNOFF) run signoff/kvs.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-mutants

# Proof that the surviving top mutant changes no output, beside a mutated copy that must be refused
mutant-proof:
	env LIB_FILES="$(SLOW_LIBS)" THREADS=$(THREADS) $(MUTANT_PROOF)

# Line and branch coverage at both levels
coverage:
	$(SIGNOFF) run signoff/kvs_bank.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-coverage
	$(SIGNOFF) run signoff/kvs.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-coverage

# Constraints and taps before routing: the placed partitions and the synthesized tops
early: $(BANK)/place.odb $(TOP)/synth.v $(GBANK)/place.odb
	$(SIGNOFF) run signoff/kvs_bank.toml --early $(BANK)/place.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs_bank-early
	$(SIGNOFF) run signoff/kvs_bank_1150.toml --early $(GBANK)/place.def -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/kvs_bank_1150-early
	$(SIGNOFF) run signoff/kvs.toml --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kvs-early

# Everything CI runs on a landing
ci: bench mutants coverage ci-place grade-ci-place early mutant-proof

# Every level from a clean checkout to GDS, then the sign-off of each configuration and the project's own checks
# The partition B9 (kvs_bank), its spared layout P4 (kvs_bank_spares), the top with P4 (kvs) and the 1.15 GHz
# grade (kvs_bank_1150, kvs_1150) are signed off. The partition's whole run goes to its default folder, where the
# top's level checks read it.
signoff: signoff-levels own-checks

signoff-levels: $(BANK)/final.gds $(BANK)/views/kvs_bank.lef spares-layout grade-layout
	$(SIGNOFF) run signoff/kvs_bank.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_bank_spares.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_bank_1150.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_1150.toml -j $(SIGNOFF_CORES)

# The 1.15 GHz grade alone, from a clean checkout to its sign-off and its own checks
signoff-grade: grade-layout
	$(SIGNOFF) run signoff/kvs_bank_1150.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/kvs_1150.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory own-checks-grade

# Scan shift through every chain, the four-state reset check, SLVT share, flat timing and the floorplan targets
# Both grades' pairs are checked side by side, each pair's lines kept together in the log.
MACRO_MODEL := model/fakeram_256x128.v
own-checks: signoff-levels
	$(MAKE) --no-print-directory -j2 --output-sync=target own-checks-top own-checks-grade

# The top with the spared partition, and the spared partition against B9
own-checks-top:
	python3 scripts/scan_shift.py --netlist $(SPARED)/final.v --macro-model $(MACRO_MODEL) --work $(SPARED)/scan_shift \
	  $(SPARE_FLOPS)
	python3 scripts/scan_shift.py --netlist $(TOP)/final.v --partition $(SPARED)/final.v --macro-model $(MACRO_MODEL) \
	  --work $(SPARED_TOP)/scan_shift $(SPARE_FLOPS)
	python3 tools/xcheck/xcheck.py --netlist $(SPARED)/final.v --macro-model $(MACRO_MODEL) --work $(SPARED)/xcheck
	python3 tools/xcheck/xcheck.py --netlist $(TOP)/final.v --partition $(SPARED)/final.v --macro-model $(MACRO_MODEL) \
	  --work $(SPARED_TOP)/xcheck
	python3 scripts/slvt_share.py --def $(SPARED)/final.def
	python3 scripts/slvt_share.py --def $(TOP)/final.def
	TOP_RUN=build/signoff/kvs BANK_RUN=build/signoff/kvs_bank_spares bash scripts/flat_timing.sh
	python3 scripts/level_checks.py --bank-run build/signoff/kvs_bank_spares --top-run build/signoff/kvs
	$(MAKE) --no-print-directory test-bank-spares-check

# The 1.15 GHz grade, both levels with their spares from the first layout
own-checks-grade:
	python3 scripts/scan_shift.py --netlist $(GBANK)/final.v --macro-model $(MACRO_MODEL) --work $(GBANK)/scan_shift \
	  $(SPARE_FLOPS)
	python3 scripts/scan_shift.py --netlist $(GTOP)/final.v --partition $(GBANK)/final.v --macro-model $(MACRO_MODEL) \
	  --design designs/kvs_1150.json --work $(GTOP)/scan_shift $(SPARE_FLOPS)
	python3 tools/xcheck/xcheck.py --netlist $(GBANK)/final.v --macro-model $(MACRO_MODEL) --design designs/kvs_bank_1150.json \
	  --work $(GBANK)/xcheck
	python3 tools/xcheck/xcheck.py --netlist $(GTOP)/final.v --partition $(GBANK)/final.v --macro-model $(MACRO_MODEL) \
	  --design designs/kvs_1150.json --work $(GTOP)/xcheck
	python3 scripts/slvt_share.py --def $(GBANK)/final.def
	python3 scripts/slvt_share.py --def $(GTOP)/final.def
	TOP_RUN=build/signoff/kvs_1150 BANK_RUN=build/signoff/kvs_bank_1150 FLAT_OUT=build/flat_timing_1150 \
	  BANK_FUNC_SDC=$(GBANK_SDC) TOP_FUNC_SDC=$(GTOP_SDC) bash scripts/flat_timing.sh
	python3 scripts/level_checks.py --bank-run build/signoff/kvs_bank_1150 --top-run build/signoff/kvs_1150

.PHONY: own-checks-top own-checks-grade signoff-grade

clean:
	rm -rf build/*
