# Bank partition routing

source $::env(FLOW_DIR)/kvs_bank/settings.tcl
source $::env(FLOW_DIR)/kvs_bank/corners.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the clock tree
# The constraints are read a second time behind the tree once the wires are estimated, because the port budgets
# take their reference register from the arrivals at that moment.
read_db $build_dir/cts.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Route globally below the top's layers
# M1 carries the rails and the cells' pins, so signals start on M2, and M6 is the partition's top layer.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/route.congestion.rpt
puts "route: global route of $signal_layers ended without overflow"

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repaired.rpt
estimate_parasitics -global_routing

# Report timing on the global routes
source $::env(FLOW_DIR)/common/reports.tcl
stage_reports grt
foreach corner [dict keys $timing_corners] {
  puts [format "grt: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $build_dir/grt.odb
write_def $build_dir/grt.def
puts "grt: wrote $build_dir/grt.odb and .def"

# Route in detail
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Count the violations the router left
set violations 0
if {[file exists $report_dir/route.drc.rpt]} {
  set drc_report [open $report_dir/route.drc.rpt]
  foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $drc_report
}
puts "route: $violations violations after detailed routing"
if {$violations > 0} { error "route: the router left $violations violations, see $report_dir/route.drc.rpt" }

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
puts "route: wrote $build_dir/final.odb, .def and .v"
