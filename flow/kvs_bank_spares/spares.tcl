# Spare cells of the routed partition

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank/settings.tcl
source $::env(FLOW_DIR)/kvs_bank_spares/settings.tcl
set build_dir $::env(BUILD_DIR)
set start_dir $::env(START_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the routed start
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take out the fill and record every start cell
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}
puts "spares: [dict size $start_cells] start cells without fill"

# Collect the rows and what takes their sites: cells, hard blockages, start wires on M1 and M2, via columns
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
set taken_spans {}
proc take {x0 y0 x1 y1} {
  global taken_spans row_base row_height
  set index [expr {max(0, ($y0 - $row_base) / $row_height)}]
  for {set y [expr {$row_base + $index * $row_height}]} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0} { dict lappend taken_spans $y [list $x0 $x1] }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
source $::env(WIRE_STRETCHES)
foreach stretch $wire_covered_stretches { take {*}$stretch }

# Find the via columns under the M5 straps of the grid
set strap_columns {}
set clearance [expr {round($strap_clearance * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend strap_columns [list [expr {[$wire xMin] - $clearance}] [$wire yMin] \
        [expr {[$wire xMax] + $clearance}] [$wire yMax]]
    }
  }
}
if {![llength $strap_columns]} { error "spares: no M5 strap of the grid found" }
foreach column $strap_columns { take {*}$column }

# Keep the clearances around the SRAMs and the port buffers at the pin edge
set guarded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend guarded [list [$inst getName] [$inst getBBox] [expr {round($sram_clearance * $dbu)}]]
  } elseif {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    lappend guarded [list [$inst getName] [$inst getBBox] [expr {round($port_buffer_clearance * $dbu)}]]
  }
}
set guard_zones {}
foreach item $guarded {
  lassign $item name box distance
  lappend guard_zones [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
    [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
}
foreach zone $guard_zones { take {*}$zone }
puts "spares: [llength $wire_covered_stretches] row stretches under start wires, [llength $strap_columns] strap columns"

# Measure the free row length of the rows inside a window
proc free_area {x y half} {
  global row_spans taken_spans row_height
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set area 0
  dict for {row_y spans} $row_spans {
    if {$row_y < $y - $half || $row_y + $row_height > $y + $half} continue
    set pieces {}
    if {[dict exists $taken_spans $row_y]} {
      foreach span [dict get $taken_spans $row_y] {
        lassign $span low high
        if {$high > $x0 && $low < $x1} { lappend pieces [list [expr {max($low, $x0)}] [expr {min($high, $x1)}]] }
      }
    }
    set pieces [lsort -integer -index 0 $pieces]
    foreach span $spans {
      lassign $span low high
      set low [expr {max($low, $x0)}]
      set high [expr {min($high, $x1)}]
      if {$low >= $high} continue
      set cursor $low
      foreach piece $pieces {
        lassign $piece piece_low piece_high
        if {$piece_high <= $cursor} continue
        if {$piece_low >= $high} break
        if {$piece_low > $cursor} { incr area [expr {($piece_low - $cursor) * $row_height}] }
        set cursor [expr {max($cursor, $piece_high)}]
        if {$cursor >= $high} break
      }
      if {$cursor < $high} { incr area [expr {($high - $cursor) * $row_height}] }
    }
  }
  return $area
}

# Look up the cluster's cells and its area
set cluster_area 0
set cluster_masters {}
foreach {cell_name count} [concat $spare_flops $spare_gates [list $spare_tie_cell 1]] {
  set master [$db findMaster $cell_name]
  if {$master eq "NULL"} { error "spares: no cell $cell_name in the libraries" }
  dict set cluster_masters $cell_name $master
  incr cluster_area [expr {$count * [$master getWidth] * [$master getHeight]}]
}
set tie_master [dict get $cluster_masters $spare_tie_cell]
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] }
}
if {$tie_output eq ""} { error "spares: $spare_tie_cell has no output pin" }

# Move each centre to the nearest window with room
# Windows are tried ring by ring about the given centre, nearest first, on the site and row grid.
set half_window [expr {round($spare_window * $dbu / 2)}]
set needed_area [expr {$spare_free_ratio * $cluster_area}]
set slide_steps [expr {int($spare_slide / $spare_window)}]
set centres {}
set free_areas {}
set clusters {}
foreach {cluster x_um y_um} $spare_centres {
  set found 0
  for {set ring 0} {$ring <= $slide_steps && !$found} {incr ring} {
    set offsets {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) == $ring} { lappend offsets [list [expr {$i * $i + $j * $j}] $i $j] }
      }
    }
    foreach offset [lsort -integer -index 0 $offsets] {
      lassign $offset -> i j
      set x [expr {round(($x_um * $dbu + $i * 2 * $half_window) / $site_width) * $site_width}]
      set y [expr {$row_base + round(($y_um * $dbu + $j * 2 * $half_window - $row_base) / $row_height) * $row_height}]
      set free [free_area $x $y $half_window]
      if {$free >= $needed_area} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    error [format "spares: cluster %d has no window of %.1f um within %.1f um of (%.3f, %.3f) with %.2f um2 free" \
      $cluster $spare_window $spare_slide $x_um $y_um [expr {$needed_area / double($dbu * $dbu)}]]
  }
  if {$i != 0 || $j != 0} {
    puts [format "spares: cluster %d moved to (%.3f, %.3f) um from (%.3f, %.3f) um to find room" $cluster \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $x_um $y_um]
  }
  lappend centres [list $x $y]
  lappend free_areas $free
  lappend clusters $cluster
}

# Create each cluster with its inputs on its own tie cell
# The cells start at the centre, and detailed placement moves them to free sites nearby.
set flop_names {}
set gate_names {}
set tie_nets {}
set cluster_contents {}
foreach centre $centres cluster $clusters {
  lassign $centre x y
  set tie_name spare_${cluster}_tie
  set tie_net_name spare_${cluster}_low
  if {[$block findInst $tie_name] ne "NULL" || [$block findNet $tie_net_name] ne "NULL"} {
    error "spares: $tie_name or $tie_net_name exists already"
  }
  set tie [odb::dbInst_create $block $tie_master $tie_name]
  set tie_net [odb::dbNet_create $block $tie_net_name]
  [$tie findITerm $tie_output] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend gate_names $tie_name
  lappend tie_nets $tie_net_name
  set index 0
  set contents [dict create [regsub {_ASAP7_75t_[A-Z]+$} $spare_tie_cell {}] 1]
  foreach {kind table} [list flop $spare_flops gate $spare_gates] {
    foreach {cell_name count} $table {
      set master [dict get $cluster_masters $cell_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set name spare_${cluster}_$index
        if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $tie_net }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ${kind}_names $name
        dict incr contents [regsub {_ASAP7_75t_[A-Z]+$} $cell_name {}]
        incr index
      }
    }
  }
  lappend cluster_contents $contents
}
global_connect
set_dont_touch [get_cells $gate_names]
set_dont_touch [get_nets $tie_nets]

# Place the spares with every start cell locked, off the start's wires, the via columns and the clearances
# Under a held M1 or M2 wire the router finds no access to a new cell's pins (DRT-0073).
dict for {name record} $start_cells { [$block findInst $name] setPlacementStatus LOCKED }
set blockages {}
foreach box [concat $wire_covered_stretches $strap_columns $guard_zones] {
  lassign $box x0 y0 x1 y1
  set near 0
  foreach centre $centres {
    lassign $centre x y
    if {$x1 > $x - 4 * $half_window && $x0 < $x + 4 * $half_window &&
        $y1 > $y - 4 * $half_window && $y0 < $y + 4 * $half_window} { set near 1 }
  }
  if {$near} { lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] }
}
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
dict for {name record} $start_cells { [$block findInst $name] setPlacementStatus [lindex $record 0] }
check_placement -verbose

# Check that no start cell moved, turned or changed its type
set changed 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [lrange $record 1 3]} {
    incr changed
    if {$changed <= 10} { puts "spares: start cell $name changed: [lrange $record 1 3]" }
  }
}
if {$changed} { error "spares: $changed start cells moved, turned or changed type" }
puts "spares: every start cell kept its place, orientation and type"

# Check the clearance of every spare from the SRAMs and the port buffers
set spare_names [concat $flop_names $gate_names]
set spare_cells {}
foreach name $spare_names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach item $guarded {
    lassign $item other other_box distance
    if {[$box xMax] + $distance > [$other_box xMin] && [$box xMin] - $distance < [$other_box xMax] &&
        [$box yMax] + $distance > [$other_box yMin] && [$box yMin] - $distance < [$other_box yMax]} {
      error [format "spares: %s lies within %.1f um of %s" $name [expr {$distance / double($dbu)}] $other]
    }
  }
  regexp {^spare_([0-9]+)_} $name -> cluster
  lappend spare_cells [list $name [[$inst getMaster] getName] $cluster \
    [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]]
}
puts "spares: every spare at least $sram_clearance um from the SRAMs and $port_buffer_clearance um from the port buffers"

# Measure each cluster's spread and the reach to every logic cell of the start
set spreads {}
foreach centre $centres cluster $clusters {
  set spread 0
  foreach cell $spare_cells {
    if {[lindex $cell 2] != $cluster} continue
    set inst [$block findInst [lindex $cell 0]]
    lassign [$inst getLocation] x y
    set spread [expr {max($spread, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  lappend spreads $spread
}
set unit_counts [lrepeat [llength $clusters] {}]
set farthest {0 {} 0}
dict for {name record} $start_cells {
  lassign $record status location orient master_name
  if {[string match TAPCELL* $master_name] || [[$db findMaster $master_name] isBlock]} continue
  lassign $location x y
  set best 0
  set best_distance Inf
  foreach centre $centres cluster $clusters {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit_name] ? $unit_name : "other"}]
  set counts [lindex $unit_counts $best]
  dict incr counts $unit
  lset unit_counts $best $counts
  if {$best_distance > [lindex $farthest 0]} { set farthest [list $best_distance $name $best] }
}

# Report the clusters
puts [format "spares: %d clusters, %.3f um2 each with its %s" [llength $clusters] \
  [expr {$cluster_area / double($dbu * $dbu)}] $spare_tie_cell]
puts [format "spares: %-7s %-17s  %-13s  %-9s  %-44s  %s" cluster "centre (um)" "free (um2)" "spread" "cells" \
  "nearest logic cells"]
foreach centre $centres free $free_areas contents $cluster_contents counts $unit_counts cluster $clusters \
  spread $spreads {
  set units {}
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { lappend units "$unit $count" }
  set cells {}
  dict for {cell_name count} $contents { lappend cells "$count $cell_name" }
  puts [format "spares: %-7d %8.3f %8.3f  %6.2f of %5.1f  %6.2f um  %-44s  %s" $cluster \
    [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] \
    [expr {$free / double($dbu * $dbu)}] [expr {4.0 * $half_window * $half_window / ($dbu * $dbu)}] \
    [expr {$spread / double($dbu)}] [join $cells {, }] [join $units {, }]]
}
puts "spares: [llength $spare_names] cells, [llength $flop_names] of them flops out of the scan chains with their\
  clocks tied low, dont_touch on the [llength $gate_names] others and the tie nets"
lassign $farthest distance name cluster
puts [format "spares: farthest logic cell %s, %.3f um from cluster %d, reach %.3f um" $name \
  [expr {$distance / double($dbu)}] $cluster $spare_reach]
if {$distance > $spare_reach * $dbu} { error "spares: $name lies beyond the reach of every cluster" }

# Write the edit, the tie nets and the spare cells
set list_file [open $report_dir/spare_tie_nets.txt w]
puts $list_file [join $tie_nets \n]
close $list_file
set list_file [open $report_dir/spare_cells.tsv w]
puts $list_file "name\tcell\tcluster\tx_um\ty_um"
foreach cell $spare_cells { puts $list_file [join $cell \t] }
close $list_file
write_db $build_dir/edit.odb
write_def $build_dir/edit.def
puts "spares: wrote $build_dir/edit.odb and .def"
