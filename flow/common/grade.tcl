# Steps of the 1.15 GHz grade

source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/port_trees.tcl

# Set the via resistances of the sign-off extraction
# The technology LEF gives the cuts no resistance, so an extraction without these reads every via as a short.
proc set_cut_resistances {cuts} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cuts { [$tech findLayer $layer] setResistance $ohms }
}

# Return the SLVT share of the standard cells, without taps and fill
proc slvt_share {pattern} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr cells
    if {[string match $pattern $name]} { incr slvt }
  }
  expr {$cells ? double($slvt) / $cells : 0.0}
}

# Repair setup with LVT and RVT, then with SLVT where paths still miss
# SLVT is barred again after the repair, so that later steps add none unless they call this again.
proc repair_setup_graded {stage margin pattern stop_share} {
  set slvt_cells [get_lib_cells $pattern]
  set_dont_use $slvt_cells
  repair_timing -setup -setup_margin $margin
  set share [slvt_share $pattern]
  if {[worst_slack -max] < 0 && $share < $stop_share} {
    unset_dont_use $slvt_cells
    repair_timing -setup -setup_margin 0
    set_dont_use $slvt_cells
  }
  set share [slvt_share $pattern]
  puts [format "%s: SLVT %.1f%% of the standard cells (stop at %.0f%%), setup WNS %.1f ps" $stage \
    [expr {100 * $share}] [expr {100 * $stop_share}] [worst_slack -max]]
  if {$share > $stop_share} {
    puts [format "%s: SLVT share %.1f%% is over the flow's stop of %.0f%%" $stage [expr {100 * $share}] \
      [expr {100 * $stop_share}]]
  }
}

# Count the violations that the router left in a report
proc router_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set drc_report [open $file]
    foreach line [split [read $drc_report] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $drc_report
  }
  return $violations
}

# Take out the first hold buffer on each path under the given setup slack at the slow corner
# A buffer goes only where the worst hold slack through it, over both corners, is above the threshold, which
# leaves room for the buffer's own delay above the hold margin. Hold buffers from the tree and global-route
# stages were still there at 50 to 64 ps of hold slack where the routed repair missed setup by 4 ps (G13).
proc trim_hold_buffers {slack threshold} {
  set removed {}
  foreach end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 2000 -endpoint_path_count 1 \
      -corner slow] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {![string match hold*/Y $name]} continue
      set inst [file dirname $name]
      if {$inst in $removed} break
      if {[get_property $pin slack_min] > $threshold} {
        lappend removed $inst
        break
      }
    }
  }
  if {[llength $removed]} { remove_buffers {*}[lmap name $removed { get_cells $name }] }
  return $removed
}

# Swap the scan flops that start a path under the given setup slack at the slow corner, from one flavour to another
proc swap_start_flops {slack from to} {
  set swapped {}
  foreach end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 2000 -endpoint_path_count 1 \
      -corner slow] {
    set start [get_property $end startpoint]
    set inst [get_cells -quiet -of_objects $start]
    if {![llength $inst]} continue
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {$name in $swapped || ![regexp "^(SDFH\\S*)_ASAP7_75t_$from\$" $master -> cell]} continue
    replace_cell $inst ${cell}_ASAP7_75t_$to
    lappend swapped $name
  }
  return $swapped
}

# Count the pins over their slew or load limits
proc limit_violations {} {
  set count 0
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} { incr count }
  }
  return $count
}

# Size up, one drive step, the driver of every pin over its slew or load limit, keeping function and flavour
proc size_up_slow_drivers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set sized {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    foreach driver $drivers {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {$name in $sized} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive fast flavour]} continue
      set current [string map {p .} $drive]
      set best ""
      set best_drive Inf
      foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
          if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${flavour}\$" [$candidate getName] -> other]} continue
          if {$other > $current && $other < $best_drive} {
            set best [$candidate getName]
            set best_drive $other
          }
        }
      }
      if {$best eq "" || [[$block findInst $name] isDoNotTouch]} continue
      replace_cell $inst $best
      lappend sized $name
    }
  }
  return $sized
}

# Split the signal nets whose loads are over their slew limit on the wire rather than at the driver
# A long return wire of G25 left its BUFx24 driver at 19 ps and reached 639 ps at its far load, which no larger
# driver mends. A buffer midway between the driver and the centre of the loads over the limit takes those loads,
# so that each half of the wire has a quarter of its delay. Nets whose driver is itself slow are left to
# size_up_slow_drivers, since a buffer beside the driver cost 100 ps of setup on the return paths (G27), and
# clock nets to the tree.
proc split_slow_nets {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set far_pins {}
  set limits {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend far_pins $net [get_full_name $pin]
    dict set limits $net [lindex $line 1]
  }
  set split {}
  dict for {net_name pins} $far_pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slew_max] > [dict get $limits $net_name] / 2} continue
    set driver_box [[$driver getInst] getBBox]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set box [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {(([$driver_box xMin] + [$driver_box xMax]) / 2.0 + $sum_x / [llength $pins]) / 2 / $dbu}]
    set y [expr {(([$driver_box yMin] + [$driver_box yMax]) / 2.0 + $sum_y / [llength $pins]) / 2 / $dbu}]
    set name slew_split_[llength $split]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location [list $x $y] -buffer_name $name \
      -net_name ${name}_net
    lappend split $name
  }
  return $split
}
