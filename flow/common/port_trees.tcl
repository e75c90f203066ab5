# Trees of constant test ports

# Return the buffers of a port's tree, through buffers and inverters
proc port_tree_buffers {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend found $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Hold the buffers and inverters of a constant port's tree against resizing
# The port is held constant in every mode, so the repairs see its nets as untimed and may shrink its buffers. A
# routed repair cut one scan enable driver of 100 flops in the top from BUFx12f to BUFx2 (run G8), which left
# 528 ps of slew.
proc keep_port_tree {port} {
  set buffers [port_tree_buffers $port]
  foreach inst $buffers { $inst setDoNotTouch 1 }
  puts "$port: [llength $buffers] buffers of its tree held"
}

# Size up the drivers of a constant port's tree until its nets meet a slew, in ps, at the slow corner
# The port's case analysis is lifted while the slews are measured, since a constant net has no transition. The
# given command estimates the wires before each round, or is empty on extracted wires.
proc size_port_tree_drivers {port target estimate} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  unset_case_analysis [get_ports $port]
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    {*}$estimate
    set changed 0
    foreach inst [port_tree_buffers $port] {
      set worst 0.0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target} continue
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} continue
      set next [lsearch -exact $sizes $size]
      if {$next < 0 || $next == [llength $sizes] - 1} continue
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] [lindex $sizes $next+1]_ASAP7_75t_$flavour
      $inst setDoNotTouch 1
      incr changed
    }
    incr resized $changed
    if {!$changed} break
  }
  set_case_analysis 0 [get_ports $port]
  puts "$port: $resized drivers sized up for $target ps of slew at SS"
}

# Split the nets of a constant port's tree whose far loads are over a slew, in ps, at the slow corner
# A net's slew on the global routes can be twice its placement estimate, and most of it in the wire, where a
# larger driver does not help: a scan enable net of 65 loads read 216 ps placed, 425 ps on the global routes and
# 371 ps with a BUFx16f driver (T30). Each such net hands the half of its loads that lies beyond the middle of its
# longer side to a new buffer at their centre. The global routes are mended after each round and the case
# analysis is lifted while the slews are measured.
proc split_port_tree_nets {port target buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  unset_case_analysis [get_ports $port]

  # Free the held buffers of the tree, since a buffer cannot go in behind a held driver
  set held {}
  foreach inst [port_tree_buffers $port] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  set split 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -global_routing
    set nets [list [[$block findBTerm $port] getNet]]
    foreach inst [port_tree_buffers $port] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }

    # Find the nets over the slew and their far halves
    set cuts {}
    foreach net $nets {
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        set box [[$iterm getInst] getBBox]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {$worst <= $target || [llength $loads] < 4} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set box [[$block findBTerm $port] getBBox]
      } else {
        set box [[$driver getInst] getBBox]
      }
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$wide ? 1 : 2}]
      set driver_at [expr {$wide ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set ranked [lsort -real -decreasing [lmap load $loads { expr {abs([lindex $load $axis] - $driver_at)} }]]
      set middle [lindex $ranked [expr {[llength $loads] / 2}]]
      set far {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        if {abs([lindex $load $axis] - $driver_at) <= $middle} continue
        lappend far [lindex $load 0]
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      if {[llength $far] < 2} continue
      lappend cuts [list $far [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
    }
    if {![llength $cuts]} break

    # Hand each far half to a buffer of its own
    global_route -start_incremental
    foreach cut $cuts {
      lassign $cut far x y
      set name ${port}_split_$split
      insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list $x $y] -buffer_name $name \
        -net_name ${name}_net
      incr split
    }
    detailed_placement
    global_route -end_incremental
  }
  foreach inst $held { $inst setDoNotTouch 1 }
  set_case_analysis 0 [get_ports $port]
  puts "$port: $split nets split for $target ps of slew at SS"
}
