# Top clock tree

source $::env(FLOW_DIR)/kvs/settings.tcl
source $::env(FLOW_DIR)/kvs/corners.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the placement
read_db $build_dir/place.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the column centres from the partitions' clock pins
# The clock pin of both partitions of a column stands at the same x, on the edge that faces the spine.
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set box [[$inst findITerm clk] getBBox]
  lappend column_x [expr {round(([$box xMin] + [$box xMax]) / 2.0)}]
}
set column_x [lsort -integer -unique $column_x]
if {[llength $column_x] != $partition_columns} {
  error "cts: partition clock pins stand at [llength $column_x] places in x, not $partition_columns"
}

# Share the clk loads out among the columns by x
# Registers, clock gates and partition pins each go to the column whose centre is nearest.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
foreach x $column_x { dict set column_loads $x {} }
foreach iterm [$clock_net getITerms] {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest [lindex [lsort -integer -index 1 [lmap centre $column_x { list $centre [expr {abs($x - $centre)}] }]] 0 0]
  dict lappend column_loads $nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Place one trunk buffer before the given loads
proc trunk_buffer {name loads x y} {
  global clock_trunk_buffer dbu
  set inst [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $loads] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

# Repeat one leg of the trunk from its load back towards its driver
# Repeaters stand at even spacing no longer than the trunk step; the pin to drive is returned.
proc trunk_leg {name load load_x driver_x y} {
  global clock_trunk_step dbu
  set length [expr {abs($load_x - $driver_x)}]
  set count [expr {int(ceil($length / ($clock_trunk_step * $dbu))) - 1}]
  set pin $load
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$load_x + ($driver_x - $load_x) * $index / ($count + 1)}]
    set pin [trunk_buffer ${name}_$index [list $pin] $x $y]/A
  }
  return $pin
}

# Build the trunk from the taps back to the pin
# The trunk stays on the spine's mid-line, in the middle of the row of the clock pin. Each column tap drives its
# partitions and spine loads, two taps meet at a branch buffer, both branches at the middle buffer, and
# the middle is carried back to the pin. Every leg is repeated at the trunk step.
# The clock pin may lie on a row boundary, where the grid's M6 via pads stand every strap. A trunk at that height
# stepped between M6 tracks around each pad once routed, and its legs came out up to 64 ps slower than the tree
# was built for. In the middle of the row it runs between the pads.
set port_box [$clock_port getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / $row_height * $row_height + $row_height / 2}]
puts [format "cts: trunk at y %.3f um" [expr {$trunk_y / double($dbu)}]]
set taps {}
set spine_roots {}
set column_partition_pins {}
set index 0
foreach x $column_x {
  set loads {}
  set partition_pins {}
  foreach load [dict get $column_loads $x] {
    if {[string match */clk $load] && [get_property [get_cells [file dirname $load]] ref_name] eq $partition_cell} {
      lappend partition_pins $load
    } else {
      lappend loads $load
    }
  }
  set spine_root [trunk_buffer clk_spine_$index $loads $x $trunk_y]
  lappend spine_roots $spine_root
  lappend column_partition_pins $partition_pins
  lappend taps [trunk_buffer clk_tap_$index [concat [list $spine_root/A] $partition_pins] $x $trunk_y]
  puts [format "cts: clk_tap_%d at x %.1f um drives %d loads" $index [expr {$x / double($dbu)}] \
    [llength [dict get $column_loads $x]]]
  incr index
}
set branch_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set middle_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]
set branches {}
foreach side {west east} x $branch_x tap_pair [list [lrange $taps 0 1] [lrange $taps 2 3]] \
    tap_x [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
  set loads {}
  foreach tap $tap_pair load_x $tap_x {
    lappend loads [trunk_leg ${tap}_leg $tap/A $load_x $x $trunk_y]
  }
  set branch [trunk_buffer clk_branch_$side $loads $x $trunk_y]
  lappend branches [trunk_leg ${branch}_leg $branch/A $x $middle_x $trunk_y]
}
set middle [trunk_buffer clk_middle $branches $middle_x $trunk_y]
set root_x [expr {[$port_box xMax] + round(0.5 * $dbu)}]
set head [trunk_leg ${middle}_leg $middle/A $middle_x $root_x $trunk_y]
set root [trunk_buffer clk_root [list $head] $root_x $trunk_y]
set trunk [get_cells {clk_root* clk_middle* clk_branch_* clk_tap_* clk_spine_*}]

# Keep the trunk on the top layers
# The long legs keep to M6 and M7 at the least width. The buses fill the band's M6 tracks, so a wider rule was
# held on only a fifth of the trunk and left markers where its wide and narrow pieces met at vias.
set trunk_nets {}
foreach inst $trunk {
  set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
  [$block findNet $net] setSigType CLOCK
  if {[string match clk_tap_* [get_full_name $inst]]} continue
  if {[string match clk_spine_* [get_full_name $inst]]} continue
  lappend trunk_nets $net
}
pnr_net_layers $trunk_nets $clock_trunk_layers
puts "cts: clk trunk of [llength $trunk] buffers at a step of $clock_trunk_step um"

# Build the trees behind the clock gates first
# Built first, each gate's tree stands as the gate's own insertion delay when the column's tree is
# balanced, so the gate is reached early by that much.
set gated_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[string match spare_* [get_full_name $gate]]} continue
  lappend gated_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $gated_nets

# Build the spine trees below the column roots and the pclk tree
# The partition pins hang on the taps directly, since their own insertion delay is longer than any
# spine tree; the balance below sets the two sides of each column against each other.
set tree_nets [lmap root $spine_roots { get_full_name [get_nets -of_objects [get_pins $root/Y]] }]
lappend tree_nets pclk
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $tree_nets

# Balance the columns on the placement's wire estimate
source $::env(FLOW_DIR)/kvs/clock_report.tcl
source $::env(FLOW_DIR)/kvs/column_balance.tcl
set insertion_table [view_insertion_table $::env(PARTITION_VIEWS)/${partition_cell}_SS.lib]
set_propagated_clock [all_clocks]
set column_registers [column_registers $column_x]
set balance_estimate {estimate_parasitics -placement}
set balance_edit_begin {}
set balance_edit_end {}
balance_columns cts clk $column_x $taps $spine_roots $column_partition_pins

# Keep the trunk and the balance as built
set_dont_touch [get_cells {clk_root* clk_middle* clk_branch_* clk_tap_* clk_spine_* clk_delay_* clk_column_*}]

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the registers, as the wires estimated just before give it.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
clock_pin_report $report_dir/cts.tree.clock_pins.rpt slow $::env(PARTITION_VIEWS)/${partition_cell}_SS.lib
foreach corner [dict keys $timing_corners] {
  puts [format "cts: tree at %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup and hold together at both corners
# Repaired apart, hold buffers went before the request and write ports, whose setup they then cut.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Legalize
detailed_placement
estimate_parasitics -placement

# Report the tree after repair
clock_pin_report $report_dir/cts.clock_pins.rpt slow $::env(PARTITION_VIEWS)/${partition_cell}_SS.lib
report_clock_skew -digits 1 > $report_dir/cts.clock.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts.clock.rpt
report_clock_latency -digits 1 >> $report_dir/cts.clock.rpt

# Report the scan enable tree
source $::env(FLOW_DIR)/kvs/scan_enable_report.tcl
scan_enable_report $report_dir/cts.scan_enable.rpt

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
write_db $build_dir/cts_func.odb
puts "cts: wrote $build_dir/cts_func.odb"
