# Top routing

source $::env(FLOW_DIR)/kvs/settings.tcl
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

# Split the scan enable nets that the global routes leave over the slew target, and hold the tree
# The scan enable is constant in both modes, so no repair times its nets, and its tree is built on the placement
# estimate. The routed repair may also shrink its buffers as untimed.
source $::env(FLOW_DIR)/common/port_trees.tcl
split_port_tree_nets scan_en $test_port_slew_target $test_port_split_buffer
keep_port_tree scan_en
estimate_parasitics -global_routing

# Report timing on the global routes
# The repair waits for the routed wires. With the trunk on the rail line, this estimate read -69.8 ps at SS
# against +45.7 ps after the tree, most of it the columns' skew on the bent trunk, which detailed routing kept.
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

# Count the violations that the router left in a report
proc router_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set drc_report [open $file]
    foreach line [split [read $drc_report] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $drc_report
  }
  return $violations
}
set violations [router_violations $report_dir/route.drc.rpt]
puts "route: $violations violations after detailed routing"
if {$violations > 0} { error "route: the router left $violations violations, see $report_dir/route.drc.rpt" }

# Read the constraints again on the extracted wires
# The port budgets take their reference register from the arrivals when the constraints are read. Read on the
# global routes, they left a port path of T25 (u_page_table to scan_out[13]) at +16.5 ps in this repair and
# -3.0 ps in the final timing of one corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef

# Repair setup and hold on the extracted wires at both corners
# Changed nets are routed again, so the router's violations are counted once more.
pnr_repair_routed_timing $platform_dir/rcx_patterns.rules $setup_margin $route_hold_margin \
  $report_dir/route.drc_repaired.rpt
foreach corner [dict keys $timing_corners] {
  puts [format "route: repaired, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set violations [router_violations $report_dir/route.drc_repaired.rpt]
puts "route: $violations violations after the repair"
if {$violations > 0} { error "route: the repair left $violations violations, see $report_dir/route.drc_repaired.rpt" }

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
