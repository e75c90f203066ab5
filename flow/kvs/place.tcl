# Top placement

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the floorplan
read_db $build_dir/floorplan.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Take the released pins
# The floorplan places the pins in the order of the netlist, which a new synthesis changes, and the chip keeps the
# pins of T27, released since release 1.1, in every later top.
source $::env(FLOW_DIR)/kvs/pin_table.tcl

# Keep the port buffers through every repair
pnr_keep_port_buffers

# Place the spare clusters first
# Their flops have no clock, so the chains of clk and pclk leave them out.
source $::env(FLOW_DIR)/common/spares.tcl
set spares [place_spare_clusters $spare_centres $spare_flops $spare_gates $spare_tie_cell $spare_window {}]

# Place the spine cells globally for timing
global_placement -timing_driven {*}[pnr_global_place_options] -density $place_density -random_seed $place_seed

# Move the write beat's registers to the middle of the partition pins that they drive
# Each bit's wire reaches the same pin of all eight partitions, and its length is the same wherever the driver
# stands between them, so the placer leaves these registers beside their sources at the west end, a whole spine
# away from the east column. From the middle of the pins, the farthest is half as far. Inverters behind a
# register move with it, and all stay fixed while the other cells are placed again around them.
source $::env(FLOW_DIR)/kvs/centre_registers.tcl
puts "place: [llength $centred] registers and inverters moved to the middle of their partition pins"

# Stitch the chains by location
source $::env(FLOW_DIR)/kvs/scan_stitch.tcl

# Buffer the ports, scan ports included
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Place the new cells among the others, then free the moved registers for legalization
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
foreach inst $centred { $inst setPlacementStatus PLACED }

# Repair slew, load and fanout, the scan enable tree included
estimate_parasitics -placement
repair_design {*}[pnr_repair_design_options]

# Legalize
detailed_placement

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup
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
source $::env(FLOW_DIR)/kvs/spine_paths.tcl

# Count the spine cells, taps and partitions aside
set spine_cells 0
set spine_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr spine_cells
  set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "place: %d spine cells, %.1f um2" $spine_cells $spine_area]

# Save the stage
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
puts "place: wrote $build_dir/place.odb, .def and .v"
