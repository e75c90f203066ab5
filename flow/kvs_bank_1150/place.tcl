# Bank partition placement, 1.15 GHz grade

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank_1150/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the floorplan
read_db $build_dir/floorplan.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells $slvt_pattern]

# Keep the port buffers through every repair
pnr_keep_port_buffers

# Place the spare clusters first
# They keep 4 um from the SRAMs, and the flops stay out of the scan chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $sram_clearance}] [expr {[$box yMin] / double($dbu) - $sram_clearance}] \
    [expr {[$box xMax] / double($dbu) + $sram_clearance}] [expr {[$box yMax] / double($dbu) + $sram_clearance}]]
}
set spares [place_spare_clusters $spare_centres $spare_flops $spare_gates $spare_tie_cell $spare_window $keepouts]

# Place globally for timing
global_placement -timing_driven {*}[pnr_global_place_options] -density $place_density -random_seed $place_seed

# Stitch four chains by location
# Each chain takes a quarter of the flops by x and snakes through its quarter from the north edge.
source $::env(FLOW_DIR)/common/scan_stitch.tcl
set chains [scan_split_by_x [lmap flop [scan_flops] { expr {[$flop getName] in $spares ? [continue] : $flop} }] $scan_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [scan_snake [lindex $chains $chain] 6]
  set order [scan_keep_off_end $order {*u_sync*stage1* *u_reset_sync*}]
  scan_stitch "scan_in\[$chain\]" $order "scan_out\[$chain\]"
}

# Buffer the ports, scan ports included
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Place the new cells among the others
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Repair slew, load and fanout, the scan enable tree included
estimate_parasitics -placement
repair_design {*}[pnr_repair_design_options]

# Legalize
detailed_placement
estimate_parasitics -placement

# Check the macros, the supplies and the placement
source $::env(FLOW_DIR)/common/layout_checks.tcl
check_macros $report_dir/place.macros.rpt
check_supplies $report_dir/place.supply.rpt
check_legal $report_dir/place.legal.rpt

# Report timing at the slow corner with ideal clocks
source $::env(FLOW_DIR)/common/reports.tcl
stage_reports place

# Save the stage
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
puts "place: wrote $build_dir/place.odb, .def and .v"
