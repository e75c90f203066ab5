# Bank partition floorplan, 1.15 GHz grade

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/kvs_bank_1150/settings.tcl
set build_dir $::env(BUILD_DIR)

# Read the netlist and the constraints
read_verilog $build_dir/synth.v
link_design $design
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Count the port buffers that placement adds
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffer_area [expr {double([$port_buffer getWidth]) * [$port_buffer getHeight] / ($dbu * $dbu)}]
set buffered_ports [expr {[llength [get_ports *]] - 1}]
set port_growth [expr {$buffered_ports * $port_buffer_area}]

# Take the outline of the 1.06 GHz grade
# The width is the plan's, for two macro pairs and their columns, and the height is fixed.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set placed_area [expr {$cell_area + $scan_growth + $port_growth + $sram_hold_allowance}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {$core_width * $core_height}]
set target_utilization [expr {($macro_area + $placed_area) / $core_area}]
set width [expr {$core_width + 2 * $core_margin}]
set height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: scan swap +%.1f um2, %d port buffers +%.1f um2, SRAM hold buffers +%.1f um2" \
  $scan_growth $buffered_ports $port_growth $sram_hold_allowance]
puts [format "floorplan: core (%.1f + %.1f) / %.3f = %.1f um2, so %.3f x %.3f um (%d rows of %d sites)" \
  $macro_area $placed_area $target_utilization $core_area $core_width $core_height $rows $sites]
puts [format "floorplan: die %.3f x %.3f um with a %.2f um margin" $width $height $core_margin]

# Make the die and the rows
# The margin keeps rails and straps off the die edge, so the only supply pins are the M6 straps.
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Join supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Place the macros in the southern band
# Each pair faces its pins into the column between them: MY turns the pins east, R0 keeps them west.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set column_width [expr {($core_width - 4 * $macro_width) / 2}]
set macro_x [dict create \
  u_sram0 $core_margin \
  u_sram2 [expr {$core_margin + $macro_width + $column_width}] \
  u_sram1 [expr {$core_margin + 2 * $macro_width + $column_width}] \
  u_sram3 [expr {$core_x1 - $macro_width}]]
foreach inst $macros {
  set slice [lindex [split [$inst getName] .] 0]
  set x [expr {round([dict get $macro_x $slice] * $dbu) / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation [dict get $macro_orientations $slice] -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at %.3f %.3f .. %.3f %.3f, %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
puts [format "floorplan: columns of %.3f um between the macro pairs" $column_width]

# Lay the M4 tracks through the macro pins
# Standing on the core's bottom edge, the macros' M4 pins fall between the platform's M4 tracks, and the
# router reaches no block pin off its layer's tracks. The pitch stays, and the tracks move onto the pins.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternX 0] m4_x_origin m4_x_count m4_x_pitch
lassign [$m4_grid getGridPatternY 0] m4_y_origin m4_y_count m4_y_pitch
set sram [lindex $macros 0]
foreach mterm [[$sram getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_centre [expr {[[$sram getBBox] yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  break
}
set m4_y_offset [expr {$pin_centre % $m4_y_pitch}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [expr {double($m4_x_origin) / $dbu}] -x_pitch [expr {double($m4_x_pitch) / $dbu}] \
  -y_offset [expr {double($m4_y_offset) / $dbu}] -y_pitch [expr {double($m4_y_pitch) / $dbu}]
puts [format "floorplan: M4 tracks from y %.3f um, was %.3f um, pitch %.3f um" [expr {double($m4_y_offset) / $dbu}] \
  [expr {double($m4_y_origin) / $dbu}] [expr {double($m4_y_pitch) / $dbu}]]

# Keep cells off the macro edges
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max($core_margin, [$box xMin] / double($dbu) - $macro_halo)}]
  set y0 [expr {max($core_margin, [$box yMin] / double($dbu) - $macro_halo)}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap the flops for scan flops
set scan_enable_port scan_en
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Build the power grid
source $::env(FLOW_DIR)/kvs_bank/pdn.tcl

# Place the pins
source $::env(FLOW_DIR)/kvs_bank/pins.tcl

# Limit the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Report the floorplan
report_design_area
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the stage
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: wrote $build_dir/floorplan.odb and .def"
