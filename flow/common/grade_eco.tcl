# Timing repair on the routed layout, 1.15 GHz grade

source $::env(FLOW_DIR)/$::env(GRADE_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$corners_script
source $::env(FLOW_DIR)/common/grade.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the detailed routes
read_db $build_dir/route.odb
set_dont_use $::env(DONT_USE_CELLS)
if {[slvt_share $slvt_pattern] >= $slvt_stop_share} { set_dont_use [get_lib_cells $slvt_pattern] }

# Read the constraints on the extracted wires
# The port budgets take their reference register from the arrivals when the constraints are read.
set_cut_resistances $cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef
foreach corner [dict keys $timing_corners] {
  puts [format "eco: routed, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup and hold on the extracted wires at both corners
# Changed nets are routed again, so the router's violations are counted once more.
pnr_repair_routed_timing $platform_dir/rcx_patterns.rules $setup_margin $routed_hold_margin $report_dir/eco.drc.rpt
foreach corner [dict keys $timing_corners] {
  puts [format "eco: repaired, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "eco: SLVT %.1f%% of the standard cells" [expr {100 * [slvt_share $slvt_pattern]}]]
set violations [router_violations $report_dir/eco.drc.rpt]
puts "eco: $violations violations after the repair"
if {$violations > 0} { error "eco: the repair left $violations violations, see $report_dir/eco.drc.rpt" }

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the macros, the supplies and the placement
source $::env(FLOW_DIR)/common/layout_checks.tcl
check_macros $report_dir/final.macros.rpt
check_supplies $report_dir/final.supply.rpt
check_legal $report_dir/final.legal.rpt

# Save the routed layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v
puts "eco: wrote $build_dir/final.odb, .def and .v"
