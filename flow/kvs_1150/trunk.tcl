# Clock trunk's track, 1.15 GHz grade

# Cut the global routing capacity of one layer in the clock trunk's row
# The trunk runs in the middle of the row that holds the clk pin, along the whole die.
proc reserve_trunk_track {layer share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[$block findBTerm clk] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / $row_height * $row_height}]
  set die [$block getDieArea]
  set region [list [expr {[$die xMin] / double($dbu)}] [expr {$row_y / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {($row_y + $row_height) / double($dbu)}]]
  set_global_routing_region_adjustment $region -layer $layer -adjustment $share
  puts [format "trunk: %s capacity cut by %.2f in the row at y %.3f um" $layer $share [expr {$row_y / double($dbu)}]]
}

# Route the trunk's nets first, each within a few um of its pins' span
# Global routing then gives them their straight track before the buses take it.
proc trunk_first {buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst $buffers {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]]
    set x0 Inf
    set x1 -Inf
    set y0 Inf
    set y1 -Inf
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    set_net_routing -max_length [expr {$span + 5.0}] [get_nets [$net getName]]
    lappend nets [$net getName]
  }
  puts "trunk: [llength $nets] trunk nets routed first, each within 5 um of its pins' span"
  return $nets
}
