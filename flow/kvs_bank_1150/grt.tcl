# Bank partition global routing, 1.15 GHz grade

source $::env(FLOW_DIR)/kvs_bank_1150/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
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
set_dont_use [get_lib_cells $slvt_pattern]

# Route globally below the top's layers
# M1 carries the rails and the cells' pins, so signals start on M2, and M6 is the partition's top layer.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/route.congestion.rpt
puts "route: global route of $signal_layers ended without overflow"

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
keep_port_tree scan_en
repair_setup_graded grt $setup_margin $slvt_pattern $slvt_stop_share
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

