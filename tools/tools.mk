# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, running a Tcl script and exiting
PNR := laypnr -exit

# Equivalence of a layout netlist with the RTL
EQCHECK := eqcheck
EQUIVALENCE := bash tools/eqcheck/run.sh

# Proof of the surviving reset synchronizer mutant
MUTANT_PROOF := bash tools/eqcheck/mutant_proof.sh

# Simulation
SIM := poppy

# Log lines that mean a constraint matched nothing
UNMATCHED_PATTERNS := tools/unmatched_patterns.txt

# Hooks for the tool's own commands, sourced by the layout stages
PNR_HOOKS := tools/pnr_hooks.tcl
