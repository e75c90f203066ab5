# Top global routing, 1.15 GHz grade

source $::env(FLOW_DIR)/kvs_1150/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
source $::env(FLOW_DIR)/kvs_1150/trunk.tcl
source $::env(FLOW_DIR)/kvs/corners.tcl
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

# Buffer test_mode at its pin
# buffer_ports leaves out inputs under case analysis, so the port's own driver reached the two reset synchronizers
# across the band. In T24, with the core's synchronizer 139 um from the pin, its slew was 0.399 ns at SS against
# the limit of 0.32 ns. The buffer goes in here, after the tree, so that placement stays as it was.
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set port_box [[[ord::get_db_block] findBTerm test_mode] getBBox]
set port_location [list [expr {[$port_box xMax] / $microns + 1.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2 / $microns}]]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net test_mode -location $port_location \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
detailed_placement

# Route globally up to M7
# M1 carries the rails and the cells' pins, so signals start on M2; M8 and M9 carry power alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
trunk_first [get_cells {clk_root* clk_middle* clk_branch_* clk_tap_*_leg_*}]
global_route -congestion_report_file $report_dir/route.congestion.rpt
puts "route: global route of $signal_layers ended without overflow"

# Balance the clock columns again on the global routes
# The tree balanced the columns on wires estimated from the placement, which take each trunk leg and spine tree
# as straight wires. The global routes bend round the grid's vias and the buses, and the routed clock follows
# them to within a few ps, so the balance of the tree stage is repeated on them.
source $::env(FLOW_DIR)/kvs/clock_report.tcl
source $::env(FLOW_DIR)/kvs/column_balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x {}
set column_partition_pins {}
foreach inst [get_cells -filter "ref_name == $partition_cell" *] {
  set box [[[$block findInst [get_full_name $inst]] findITerm clk] getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0)}]
  lappend column_x $x
  dict lappend column_partition_pins $x [get_full_name $inst]/clk
}
set column_x [lsort -integer -unique $column_x]
proc nearest_cell {pattern x} {
  set block [ord::get_db_block]
  set places {}
  foreach inst [get_cells $pattern] {
    if {[string match *_leg_* [get_full_name $inst]]} continue
    set box [[$block findInst [get_full_name $inst]] getBBox]
    lappend places [list [get_full_name $inst] [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]]
  }
  lindex [lsort -real -index 1 $places] 0 0
}
set taps [lmap x $column_x { nearest_cell clk_tap_* $x }]
set spine_roots [lmap x $column_x { nearest_cell clk_spine_* $x }]
set trunk_y [lindex [[$block findInst [lindex $taps 0]] getLocation] 1]
set insertion_table [view_insertion_table $::env(PARTITION_VIEWS)/${partition_cell}_SS.lib]
set column_registers [column_registers $column_x]
set balance_estimate {estimate_parasitics -global_routing}
set balance_edit_begin {global_route -start_incremental}
set balance_edit_end {apply {{} { detailed_placement; global_route -end_incremental }}}
balance_columns route clk_route $column_x $taps $spine_roots [lmap x $column_x { dict get $column_partition_pins $x }]

# Read the constraints again behind the balanced tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair setup on the global routes, then hold
# At 869 ps the long return wires read about 160 ps slower here than on the placement's estimate, more than
# the repair on the routed wires takes back, so their drivers and the column OR gates are sized here.
source $::env(FLOW_DIR)/common/reports.tcl
foreach corner [dict keys $timing_corners] {
  puts [format "grt: before repair, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
split_port_tree_nets scan_en $test_port_slew_target $test_port_split_buffer
keep_port_tree scan_en
repair_setup_graded grt $setup_margin $slvt_pattern $slvt_stop_share
repair_timing -hold -hold_margin $hold_margin

# Size up the scan enable's drivers whose nets are slow on the global routes
# The enable is constant in both modes, so the timing repairs leave its nets alone, and its tree, built on the
# placement's estimate, reached 375 ps at SS once routed (G9). repair_design also buffers the clock nets here and
# cost over 600 ps of setup (G11, G12), so the tree's nets are split above, where the wire is the cause (478 ps
# in G24 with sizing alone), and only the tree's own drivers are sized up here.
size_port_tree_drivers scan_en $test_port_slew_target {estimate_parasitics -global_routing}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repaired.rpt
estimate_parasitics -global_routing

# Report timing on the global routes
stage_reports grt
foreach corner [dict keys $timing_corners] {
  puts [format "grt: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $build_dir/grt.odb
write_def $build_dir/grt.def
puts "grt: wrote $build_dir/grt.odb and .def"

