# Top hold repair in shift mode

source $::env(FLOW_DIR)/kvs/settings.tcl
source $::env(FLOW_DIR)/kvs/corners.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the tree repaired in the functional mode
# The constraints are read a second time behind the tree once the wires are estimated, because the port budgets
# take their reference register from the arrivals at that moment.
read_db $build_dir/cts_func.odb
set ::clock_tree_built 0
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair hold in shift mode at both corners
# Scan enable and test mode are held high here, so the chains and the reset bypass are timed as they
# shift. Setup has ten times the period and needs no repair.
foreach corner [dict keys $timing_corners] {
  puts [format "cts shift: %s hold WNS %.1f ps before repair" $corner [worst_slack -min -corner $corner]]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Report timing at both corners
source $::env(FLOW_DIR)/common/reports.tcl
stage_reports cts_shift
foreach corner [dict keys $timing_corners] {
  puts [format "cts shift: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Check the placement
source $::env(FLOW_DIR)/common/layout_checks.tcl
check_legal $report_dir/cts.legal.rpt

# Save the stage
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts shift: wrote $build_dir/cts.odb and .def"
