# Fill and checks of the spared partition

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# Read the edit with the tie nets' wiring
read_def $build_dir/routed.def
puts "finish: read $build_dir/routed.def"

# Fill the rows again and join every cell to the supplies
# A layout read from DEF has lost the database's connection rules, so they are given again as the grid has them.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Check the macros, the supplies and the placement
source $::env(FLOW_DIR)/common/layout_checks.tcl
check_macros $report_dir/final.macros.rpt
check_supplies $report_dir/final.supply.rpt
check_legal $report_dir/final.legal.rpt

# Set the platform's layer resistances again, as the routing stage of the start left them in its database
source $::env(FLOW_DIR)/common/parasitics.tcl

# Save the routed layout
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v
puts "finish: wrote $build_dir/final.odb, .def and .v"
