# Clock column balance

# Take the column of each spine register by its nearest column centre
proc column_registers {column_x} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [lsort -integer -index 1 [lmap centre $column_x { list $centre [expr {abs($x - $centre)}] }]]
    dict lappend registers [lindex $nearest 0 0] $pin
  }
  return $registers
}

# Mean late arrival at a column's spine registers, on freshly estimated wires
proc spine_mean {x} {
  global column_registers balance_estimate
  {*}$balance_estimate
  set arrivals [lmap pin [dict get $column_registers $x] { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Mean inner arrival of a column's partitions less its spine mean
proc column_gap {x partition_pins} {
  global insertion_table
  set spine [spine_mean $x]
  set inner [lmap pin [get_pins $partition_pins] {
    expr {[get_property $pin arrival_max_rise] + [table_at $insertion_table [get_property $pin slew_max]]}
  }]
  expr {[tcl::mathop::+ {*}$inner] / [llength $inner] - $spine}
}

# Insert one delay buffer before the given loads, on the trunk's line at a column, in the size that leaves the
# least error, and keep it only if the error falls
# A buffer's delay is about 35 ps at the slow corner, too coarse for the balance alone, so each size of the clock
# buffers is tried. The tree's own cells are dont_touch once built, so a load among them is freed for the edit
# and held again after it. The error is measured by the given command.
proc delay_loads {name loads x error} {
  global clock_buffers balance_edit_begin balance_edit_end trunk_y dbu
  set before [{*}$error]
  begin_trial
  {*}$balance_edit_begin
  set held [lsearch -all -inline [lmap cell [get_cells -of_objects [get_pins $loads]] { get_full_name $cell }] clk_*]
  if {[llength $held]} { unset_dont_touch [get_cells $held] }
  set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $loads] \
    -location [list [expr {$x / double($dbu)}] [expr {$trunk_y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
  set name [get_full_name $buffer]
  {*}$balance_edit_end
  set best_cell ""
  set best [expr {$before - 1.0}]
  foreach cell $clock_buffers {
    {*}$balance_edit_begin
    replace_cell [get_cells $name] $cell
    {*}$balance_edit_end
    set after [{*}$error]
    if {$after < $best} {
      set best $after
      set best_cell $cell
    }
  }
  if {$best_cell eq ""} {
    end_trial -undo
    return 0
  }
  {*}$balance_edit_begin
  replace_cell [get_cells $name] $best_cell
  {*}$balance_edit_end
  set_dont_touch [get_cells [list $name {*}$held]]
  end_trial -keep
  return 1
}

# Balance each column's spine tree against its partitions, then the columns against each other
# A partition's registers are reached after the insertion delay that its view gives. Where that ends
# before the mean late arrival at the column's spine registers, buffers before the partition pins delay
# them; where it ends after, buffers before the column's spine root delay the spine tree. A column's spine tree
# grows with its registers, so the columns then reach them at different times, and the paths between columns
# take that as skew. Buffers before the taps of the earlier columns delay them to the latest.
proc balance_columns {stage prefix column_x taps spine_roots column_partition_pins} {
  global clock_balance_buffers
  set index 0
  foreach x $column_x root $spine_roots partition_pins $column_partition_pins {
    set added 0
    while {$added < $clock_balance_buffers} {
      set loads [expr {[column_gap $x $partition_pins] > 0 ? "$root/A" : $partition_pins}]
      if {![delay_loads ${prefix}_delay_${index}_$added $loads $x [list gap_error $x $partition_pins]]} break
      incr added
    }
    puts [format "%s: column %d balanced by %d buffers, partitions %+.1f ps from its spine registers" \
      $stage $index $added [column_gap $x $partition_pins]]
    incr index
  }

  set means [lmap x $column_x { spine_mean $x }]
  puts "$stage: column spine means [lmap mean $means { format %.1f $mean }] ps"
  set latest [tcl::mathfunc::max {*}$means]
  set index 0
  foreach x $column_x tap $taps {
    set added 0
    while {$added < $clock_balance_buffers} {
      if {![delay_loads ${prefix}_column_${index}_$added $tap/A $x [list mean_error $x $latest]]} break
      incr added
    }
    size_cell $tap [list mean_error $x $latest]
    puts [format "%s: column %d delayed by %d buffers, %+.1f ps from the latest column" $stage $index $added \
      [expr {[spine_mean $x] - $latest}]]
    incr index
  }
}

# Size a cell of the tree to the clock buffer that leaves the least error
# A tap smaller than the trunk's own buffer delays its column by a few ps, finer than a buffer more.
proc size_cell {name error} {
  global clock_buffers clock_trunk_buffer balance_edit_begin balance_edit_end
  set cell [get_cells $name]
  set original [get_property $cell ref_name]
  set best [{*}$error]
  set best_master $original
  unset_dont_touch $cell
  foreach master [lsort -unique [concat $clock_buffers $clock_trunk_buffer]] {
    if {$master eq $original} continue
    {*}$balance_edit_begin
    replace_cell $cell $master
    {*}$balance_edit_end
    set after [{*}$error]
    if {$after < $best - 0.5} {
      set best $after
      set best_master $master
    }
  }
  if {[get_property $cell ref_name] ne $best_master} {
    {*}$balance_edit_begin
    replace_cell $cell $best_master
    {*}$balance_edit_end
  }
  set_dont_touch $cell
}

# Errors that the balance brings down
proc gap_error {x partition_pins} {
  expr {abs([column_gap $x $partition_pins])}
}

proc mean_error {x latest} {
  expr {abs($latest - [spine_mean $x])}
}
