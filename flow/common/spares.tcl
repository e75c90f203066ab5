# Spare cell clusters

# Place spare clusters in free sites about their centres, before global placement
# Each cluster fills the rows nearest its centre within a window of the given width, skipping fixed cells and
# keep-out boxes, and its cells are fixed so that placement and repair go around them. The inputs of every
# spare, clocks included, are tied low by the cluster's own tie cell.
proc place_spare_clusters {centres flops gates tie_cell window keepouts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
  set row_height [[[lindex $rows 0 1] getSite] getHeight]
  set site_width [[[lindex $rows 0 1] getSite] getWidth]

  # Collect what takes the sites of each row
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $keepouts {
    lappend taken [lmap value $box { expr {round($value * $dbu)} }]
  }

  # Find the tie cell's output
  set tie_master [$db findMaster $tie_cell]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] }
  }

  set names {}
  set tie_nets {}
  foreach {cluster x_um y_um} $centres {
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set half [expr {round($window * $dbu / 2)}]

    # Order the rows by distance from the centre
    set ranked [lsort -integer -index 0 [lmap item $rows {
      list [expr {abs([lindex $item 0] + $row_height / 2 - $y)}] [lindex $item 1]
    }]]

    # Make the tie cell and the spares
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    set cells [list [odb::dbInst_create $block $tie_master spare_${cluster}_tie]]
    [[lindex $cells 0] findITerm $tie_output] connect $tie_net
    set index 0
    foreach {cell_name count} [concat $flops $gates] {
      set master [$db findMaster $cell_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $tie_net }
        }
        lappend cells $inst
        incr index
      }
    }
    lappend tie_nets spare_${cluster}_low

    # Fill the rows from the nearest out
    set pending $cells
    foreach item $ranked {
      if {![llength $pending]} break
      set row [lindex $item 1]
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      set x0 [expr {max([$row_box xMin], $x - $half)}]
      set x0 [expr {[$row_box xMin] + (($x0 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set x1 [expr {min([$row_box xMax], $x + $half)}]
      set blocked {}
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$by1 > $row_y && $by0 < $row_y + $row_height} { lappend blocked [list $bx0 $bx1] }
      }
      set cursor $x0
      set left {}
      foreach inst $pending {
        set width [[$inst getMaster] getWidth]
        set placed 0
        while {$cursor + $width <= $x1} {
          set clash 0
          foreach span $blocked {
            lassign $span bx0 bx1
            if {$cursor < $bx1 && $cursor + $width > $bx0} {
              set cursor [expr {[$row_box xMin] + (($bx1 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
              set clash 1
              break
            }
          }
          if {$clash} continue
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor $row_y
          $inst setPlacementStatus FIRM
          lappend taken [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]
          set cursor [expr {$cursor + $width}]
          set placed 1
          break
        }
        if {!$placed} { lappend left $inst }
      }
      set pending $left
    }
    if {[llength $pending]} { error "spares: cluster $cluster has no room for [llength $pending] cells" }
    foreach inst $cells { lappend names [$inst getName] }
  }

  # Join the supplies and keep the spares as they are
  global_connect
  set gate_names [lmap name $names { expr {[string match SDFH* [[[$block findInst $name] getMaster] getName]] ? [continue] : $name} }]
  set_dont_touch [get_cells $gate_names]
  set_dont_touch [get_nets $tie_nets]
  puts "spares: [llength $names] cells in [llength $tie_nets] clusters, dont_touch on [llength $gate_names] gates and the tie nets"
  return $names
}
