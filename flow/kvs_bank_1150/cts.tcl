# Bank partition clock tree, 1.15 GHz grade

source $::env(FLOW_DIR)/kvs_bank_1150/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
source $::env(FLOW_DIR)/kvs_bank/corners.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the placement
read_db $build_dir/place.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells $slvt_pattern]

# Swap the clock gates to LVT
# Their enables come straight from the write port, and a gate sits high in the tree, so the port path
# loses the gated branch's delay and needs the shorter setup of the LVT gate.
foreach gate [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R" *] {
  if {[string match spare_* [get_full_name $gate]]} continue
  replace_cell $gate [string map {_75t_R _75t_L} [get_property $gate ref_name]]
}
puts "cts: [llength [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_L" *]] clock gates in LVT"

# Build the tree
# The SRAM clock pins stay on the clock net: the builder gives each macro a leaf of its own in the
# register tree, balanced against the registers, and builds no separate macro tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the registers, as the wires estimated just before give it.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup, then hold at both corners
keep_port_tree scan_en
repair_setup_graded cts $setup_margin $slvt_pattern $slvt_stop_share
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
estimate_parasitics -placement

# Report the tree at each corner
source $::env(FLOW_DIR)/kvs_bank/clock_report.tcl
clock_pin_report $report_dir/cts.clock_pins.rpt [dict keys $timing_corners]
report_clock_skew -digits 1 > $report_dir/cts.clock.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts.clock.rpt
report_clock_latency -digits 1 >> $report_dir/cts.clock.rpt

# Check the macros, the supplies and the placement
source $::env(FLOW_DIR)/common/layout_checks.tcl
check_macros $report_dir/cts.macros.rpt
check_supplies $report_dir/cts.supply.rpt
check_legal $report_dir/cts.legal.rpt

# Report timing at both corners
source $::env(FLOW_DIR)/common/reports.tcl
stage_reports cts
foreach corner [dict keys $timing_corners] {
  puts [format "cts: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Save the stage
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts: wrote $build_dir/cts.odb and .def"
