# Spare assignment of the metal-only change

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs/settings.tcl
source $::env(FLOW_DIR)/kvs_rev3/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the start with its extracted wires at the slow corner
read_db $::env(START_DB)
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHANGE_TCL)

# An escaped Verilog name keeps its brackets as plain characters, which the database escapes
proc plain_name {name} {
  if {[string index $name 0] ne "\\"} { return $name }
  string map {[ \\[ ] \\]} [string range $name 1 end]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc microns {value} {
  global dbu
  format %.1f [expr {$value / double($dbu)}]
}

# Collect the free spares by type
# A spare is free while every signal input sits on its cluster's tie net and no output has a net.
set free {}
set spare_cluster {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> cluster index]} continue
  set tie_net spare_${cluster}_low
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne $tie_net} { set is_free 0 }
    } elseif {$net ne "NULL"} {
      set is_free 0
    }
  }
  if {!$is_free} continue
  dict lappend free [[$inst getMaster] getName] [$inst getName]
  dict set spare_cluster [$inst getName] $cluster
}
set free_count 0
dict for {cell names} $free { incr free_count [llength $names] }
puts "assign: $free_count free spares of [dict size $free] types"

# Reference to a net of the change, as a key
proc net_key {ref} {
  switch [dict get $ref kind] {
    gate { return [list gate [dict get $ref net]] }
    existing { return [list existing [dict get $ref net]] }
    state { return [list state [dict get $ref instance] [dict get $ref pin]] }
    port { return [list port [dict get $ref name]] }
    const { return "" }
  }
  error "assign: unknown reference [dict get $ref kind]"
}

# Reference behind a net's key
proc key_ref {key} {
  switch [lindex $key 0] {
    existing { return [dict create kind existing net [lindex $key 1]] }
    state { return [dict create kind state instance [lindex $key 1] pin [lindex $key 2]] }
    port { return [dict create kind port name [lindex $key 1]] }
    gate { return [dict create kind gate net [lindex $key 1]] }
  }
  error "assign: unknown net key $key"
}

# Net of the start behind a reference, or NULL for a net that the change creates
proc start_net {ref} {
  global block items
  switch [dict get $ref kind] {
    existing { return [$block findNet [plain_name [dict get $ref net]]] }
    state {
      if {[dict exists $items [dict get $ref instance]]} { return NULL }
      set inst [$block findInst [plain_name [dict get $ref instance]]]
      if {$inst eq "NULL"} { error "assign: no register [dict get $ref instance] in the start" }
      return [[$inst findITerm [dict get $ref pin]] getNet]
    }
    port { return [[$block findBTerm [dict get $ref name]] getNet] }
  }
  return NULL
}
proc driver_pin {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  return ""
}

# Put a spare buffer between a net and every load that the change gives it
proc add_tap {key ref reason} {
  global items taps tap_buffer
  if {[dict exists $taps $key]} return
  set name tap[dict size $taps]
  set out [dict create kind gate net ${name}_out]
  dict for {item_name item} $items {
    dict for {pin pin_ref} [dict get $item pins] {
      if {[net_key $pin_ref] ne $key || [is_driver $item_name $pin]} continue
      dict set items $item_name pins $pin $out
    }
  }
  dict set items $name [dict create cell $tap_buffer pins [dict create A $ref Y $out]]
  dict set taps $key [list $name $reason]
  puts "assign: $name on [lindex $key end], $reason"
}
proc is_driver {item_name pin} {
  global items db
  set master [$db findMaster [dict get $items $item_name cell]]
  expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}
}

# Items of the change: its gates and its new registers, the registers on the scan twin of their type
set db [ord::get_db]
set items {}
foreach gate [dict get $change gates] {
  dict set items [dict get $gate name] [dict create cell [dict get $gate cell] pins [dict get $gate pins]]
}
dict for {name entry} [dict get $change new_states] {
  set cell [dict get $entry cell]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $cell -> size flavour]} { error "assign: no scan twin for $cell" }
  set pins [dict remove [dict get $entry pins] CLK]
  dict set pins QN [dict create kind state instance $name pin QN]
  dict set items $name [dict create cell SDFHx${size}_ASAP7_75t_$flavour pins $pins]
}

# Tap the start's nets of little setup slack, and every port that reaches the change without a buffer
# The change's gates lie in the clusters, up to 40 um from the bridge, and their wire and pins on a weak driver
# slowed the bridge's own paths: the decode of the held command lost 240 ps on the crossing into clk. Every input
# port meets a buffer first, as the flow's port buffering gives the others.
set taps {}
set port_taps {}
set references {}
dict for {name item} $items {
  dict for {pin ref} [dict get $item pins] {
    if {[dict get $ref kind] in {existing state port} && ![is_driver $name $pin]} { dict set references [net_key $ref] $ref }
  }
}
dict for {key ref} $references {
  set net [start_net $ref]
  if {$net eq "NULL"} continue
  if {[dict get $ref kind] eq "port"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
      add_tap $key $ref "port without an input buffer"
      dict set port_taps [lindex [dict get $taps $key] 0] 1
    }
    continue
  }
  set slack [get_property [driver_pin $net] slack_max]
  set drive [expr {[regexp {x([0-9]+)[a-z]*_ASAP7} [get_property [get_cells -of_objects [driver_pin $net]] ref_name] -> size] ? $size : 1}]
  if {$slack ne "" && $slack < $tap_slack && $drive < $tap_strong_drive} {
    add_tap $key $ref [format "driver %s with %.1f ps of setup slack at SS" [get_full_name [driver_pin $net]] $slack]
  }
}

# Free spares that can take each item's function
proc pin_map {item_cell spare_cell} {
  global db spare_substitutes
  if {$item_cell eq $spare_cell} {
    set map {}
    foreach mterm [[$db findMaster $spare_cell] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { lappend map [$mterm getName] [$mterm getName] }
    }
    return $map
  }
  if {[dict exists $spare_substitutes $item_cell $spare_cell]} { return [dict get $spare_substitutes $item_cell $spare_cell] }
  return {}
}
proc penalty {item_cell spare_cell} {
  global substitute_penalty dbu
  expr {$item_cell eq $spare_cell ? 0.0 : $substitute_penalty * $dbu}
}
set spare_master {}
set spare_centres {}
dict for {spare_cell spares} $free {
  foreach spare $spares {
    dict set spare_master $spare $spare_cell
    dict set spare_centres $spare [centre [$block findInst $spare]]
  }
}

# Nets of the change and their fixed points
# A net joins the items that drive and load it. A start net is anchored at its driver and at every pin that it
# has, a new register's output at nothing but its items, a port at its pin. A changed register's input anchors
# the net that now feeds it.
proc build_nets {} {
  global items net_items net_anchors net_pins net_start_cap change block
  set net_items {}
  set net_anchors {}
  set net_pins {}
  set net_start_cap {}
  dict for {name item} $items {
    dict for {pin ref} [dict get $item pins] {
      set key [net_key $ref]
      if {$key ne ""} { dict lappend net_items $key $name }
    }
  }
  foreach entry [dict get $change changed] {
    lassign [split [plain_name [dict get $entry point]] /] register pin
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "assign: no register $register in the start" }
    dict lappend net_anchors [net_key [dict get $entry source]] [centre $inst]
  }
  dict for {key names} $net_items {
    if {[lindex $key 0] eq "gate"} continue
    set net [start_net [key_ref $key]]
    if {$net eq "NULL"} continue
    if {[lindex $key 0] ne "port"} { dict set net_start_cap $key [get_property [get_nets [$net getName]] capacitance] }
    foreach iterm [$net getITerms] {
      dict lappend net_pins $key [centre [$iterm getInst]]
      if {[$iterm isOutputSignal]} { dict lappend net_anchors $key [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend net_pins $key $point
      dict lappend net_anchors $key $point
    }
  }
}

# Wire length of an item at a point
# Each net counts the distance to the centre of its other points, and load_weight um for each fF by which its
# estimated load passes load_limit, so that a weak driver's net keeps to one cluster where it can. The estimate
# takes the start net's capacitance and the half perimeter of the net's points as its new wire.
proc cost {name point} {
  global items net_items net_anchors net_start_cap place assignment spare_master dbu wire_cap pin_cap load_limit \
    load_weight
  set total [penalty [dict get $items $name cell] [dict get $spare_master [dict get $assignment $name]]]
  dict for {pin ref} [dict get $items $name pins] {
    set key [net_key $ref]
    if {$key eq ""} continue
    set points [expr {[dict exists $net_anchors $key] ? [dict get $net_anchors $key] : {}}]
    foreach other [lsort -unique [dict get $net_items $key]] {
      if {$other ne $name} { lappend points [dict get $place $other] }
    }
    if {![llength $points]} continue
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $points])}]
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
    set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set start_cap [expr {[dict exists $net_start_cap $key] ? [dict get $net_start_cap $key] : 0.0}]
    set load [expr {$start_cap + $reach / double($dbu) * $wire_cap + [llength [dict get $net_items $key]] * $pin_cap}]
    set over [expr {max(0.0, $load - $load_limit)}]
    set total [expr {$total + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) + $over * $load_weight * $dbu}]
  }
  return $total
}
proc total_cost {} {
  global place
  set total 0.0
  dict for {name point} $place { set total [expr {$total + [cost $name $point]}] }
  return $total
}

# Place each item at the centre of its nets, the other items where they are
proc target {name} {
  global items net_items net_anchors place
  set xs {}
  set ys {}
  dict for {pin ref} [dict get $items $name pins] {
    set key [net_key $ref]
    if {$key eq ""} continue
    set points [expr {[dict exists $net_anchors $key] ? [dict get $net_anchors $key] : {}}]
    foreach other [dict get $net_items $key] {
      if {$other ne $name && [dict exists $place $other]} { lappend points [dict get $place $other] }
    }
    if {![llength $points]} continue
    lappend xs [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    lappend ys [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  }
  if {![llength $xs]} { return {} }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Match items to spares nearest first, then move and swap while the wire shortens
# Each item is paired with the free spare nearest to its target that can take it, shortest pairs first. A move
# or swap is taken when it shortens the items' wires by more than a micron, until none does.
proc match {} {
  global items free place assignment holder candidates spare_master spare_centres assign_rounds dbu block port_taps
  set candidates {}
  dict for {name item} $items {
    set names {}
    dict for {spare_cell spares} $free {
      if {[dict exists $port_taps $name] && $spare_cell ne [dict get $item cell]} continue
      if {[pin_map [dict get $item cell] $spare_cell] ne {}} { lappend names {*}$spares }
    }
    if {![llength $names]} { error "assign: no free spare can take $name ([dict get $item cell])" }
    dict set candidates $name $names
  }
  set place {}
  set targets {}
  for {set pass 0} {$pass <= [dict size $items] && [dict size $targets] < [dict size $items]} {incr pass} {
    dict for {name item} $items {
      if {[dict exists $targets $name]} continue
      set point [target $name]
      if {$point ne {}} { dict set targets $name $point }
    }
    set place $targets
  }
  set pairs {}
  dict for {name point} $targets {
    foreach spare [dict get $candidates $name] {
      lassign [dict get $spare_centres $spare] x y
      set length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      lappend pairs [list [expr {$length + [penalty [dict get $items $name cell] [dict get $spare_master $spare]]}] $name $spare]
    }
  }
  set assignment {}
  set holder {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance name spare
    if {[dict exists $assignment $name] || [dict exists $holder $spare]} continue
    dict set assignment $name $spare
    dict set holder $spare $name
  }
  dict for {name item} $items {
    if {![dict exists $assignment $name]} { error "assign: no spare left for $name ([dict get $item cell])" }
  }
  set place {}
  dict for {name spare} $assignment { dict set place $name [dict get $spare_centres $spare] }
  puts "assign: greedy match of [dict size $items] items, wire [microns [total_cost]] um"
  for {set round 0} {$round < $assign_rounds} {incr round} {
    set changes 0
    dict for {name item} $items {
      set current [dict get $assignment $name]
      set here [dict get $place $name]
      set best_gain [expr {$dbu * 1.0}]
      set best {}
      foreach spare [dict get $candidates $name] {
        if {$spare eq $current} continue
        set there [dict get $spare_centres $spare]
        set other [expr {[dict exists $holder $spare] ? [dict get $holder $spare] : ""}]
        if {$other ne "" && [lsearch -exact [dict get $candidates $other] $current] < 0} continue
        set before [cost $name $here]
        if {$other ne ""} { set before [expr {$before + [cost $other $there]}] }
        dict set assignment $name $spare
        dict set place $name $there
        if {$other ne ""} {
          dict set assignment $other $current
          dict set place $other $here
        }
        set after [cost $name $there]
        if {$other ne ""} { set after [expr {$after + [cost $other $here]}] }
        dict set assignment $name $current
        dict set place $name $here
        if {$other ne ""} {
          dict set assignment $other $spare
          dict set place $other $there
        }
        set gain [expr {$before - $after}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $spare $other]
        }
      }
      if {$best eq {}} continue
      lassign $best spare other
      set there [dict get $spare_centres $spare]
      dict set assignment $name $spare
      dict set holder $spare $name
      dict set place $name $there
      if {$other ne ""} {
        dict set assignment $other $current
        dict set holder $current $other
        dict set place $other $here
      } else {
        dict unset holder $current
      }
      incr changes
    }
    puts "assign: round $round, $changes moves or swaps, wire [microns [total_cost]] um"
    if {$changes == 0} break
  }
}

# Estimated load of each net of the change, for the report: its start capacitance, the wire to its new pins and
# their pins. A start net's new pins join its nearest pin or an earlier new one, and a new net's pins one another.
proc net_load {key} {
  global net_items net_anchors net_pins place wire_cap pin_cap dbu block
  set start_cap 0.0
  set fixed [expr {[dict exists $net_pins $key] ? [dict get $net_pins $key] : [expr {[dict exists $net_anchors $key] ? [dict get $net_anchors $key] : {}}]}]
  if {[lindex $key 0] in {existing state}} {
    set net [start_net [key_ref $key]]
    if {$net ne "NULL"} { set start_cap [get_property [get_nets [$net getName]] capacitance] }
  }
  set joined $fixed
  set new [lmap name [lsort -unique [dict get $net_items $key]] { dict get $place $name }]
  if {![llength $joined]} {
    set joined [list [lindex $new 0]]
    set new [lrange $new 1 end]
  }
  set wire 0.0
  foreach point $new {
    set nearest Inf
    foreach other $joined {
      set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1]))}]
    }
    set wire [expr {$wire + $nearest}]
    lappend joined $point
  }
  set wire_um [expr {$wire / double($dbu)}]
  list [expr {$start_cap + $wire_um * $wire_cap + [llength [dict get $net_items $key]] * $pin_cap}] $wire_um
}

# Tap the nets that the trials of the change took past the slew limit, then match
# Each trial is this stage run with the taps of the trials before it, routed and timed at SS. A violating pin of a
# start cell names its start net, and one of a spare names the net of the change that the trial's assignment put
# there.
build_nets
set trial_assignments [expr {[info exists ::env(TRIAL_ASSIGNMENTS)] ? $::env(TRIAL_ASSIGNMENTS) : {}}]
set trial_pin_files [expr {[info exists ::env(TRIAL_PINS)] ? $::env(TRIAL_PINS) : {}}]
if {[llength $trial_assignments] != [llength $trial_pin_files]} { error "assign: trial assignments and pin lists differ in number" }
foreach trial_assignment $trial_assignments trial_pin_file $trial_pin_files {
  source $trial_assignment
  set trial_items {}
  dict for {name spare} $assignment { dict set trial_items $spare $name }
  set trial_maps $pin_maps
  set handle [open $trial_pin_file]
  set trial_pins [split [string trim [read $handle]] \n]
  close $handle
  foreach pin_name $trial_pins {
    if {$pin_name eq ""} continue
    set instance [file dirname $pin_name]
    set pin [file tail $pin_name]
    set key ""
    if {[dict exists $trial_items $instance]} {
      set item_name [dict get $trial_items $instance]
      if {![dict exists $items $item_name]} { error "assign: trial item $item_name is not an item here" }
      set item_pin [dict get $trial_maps $item_name $pin]
      if {$item_pin eq "0" || ![dict exists $items $item_name pins $item_pin]} continue
      set ref [dict get $items $item_name pins $item_pin]
      set key [net_key $ref]
    } else {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
      if {$inst eq "NULL"} { error "assign: trial pin $pin_name names no cell of the start" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      foreach candidate [dict keys $net_items] {
        if {[lindex $candidate 0] ni {existing state}} continue
        if {[start_net [key_ref $candidate]] eq $net} { set key $candidate; set ref [key_ref $candidate] }
      }
    }
    if {$key eq "" || [lindex $key 0] in {port const} || [dict exists $taps $key]} continue
    if {[lindex $key 0] eq "state" && [dict exists $items [lindex $key 1]]} continue
    if {[lindex $key 0] eq "gate" && [string match tap* [lindex $key 1]]} continue
    add_tap $key $ref "over the slew limit at $pin_name in the trial"
  }
  build_nets
}
match
set taken $holder

# Write the assignment
set out [open $report_dir/assignment.tsv w]
puts $out "item\tcell\tspare\tspare_cell\tcluster\tx_um\ty_um\ttarget_distance_um"
set used {}
dict for {name spare} $assignment {
  lassign [dict get $place $name] x y
  lassign [target $name] tx ty
  set cluster [dict get $spare_cluster $spare]
  dict lappend used $cluster [dict get $spare_master $spare]
  puts $out "$name\t[dict get $items $name cell]\t$spare\t[dict get $spare_master $spare]\t$cluster\t[microns $x]\t[microns $y]\t[microns [expr {abs($x - $tx) + abs($y - $ty)}]]"
}
close $out
set out [open $::env(ASSIGNMENT_TCL) w]
puts $out "# Generated by flow/kvs_rev3/assign.tcl"
puts $out [list set assignment $assignment]
set pin_maps {}
dict for {name spare} $assignment {
  dict set pin_maps $name [pin_map [dict get $items $name cell] [dict get $spare_master $spare]]
}
puts $out [list set pin_maps $pin_maps]
set gates {}
dict for {name item} $items {
  if {![dict exists [dict get $change new_states] $name]} { dict set gates $name [dict get $item pins] }
}
puts $out [list set gate_pins $gates]
close $out

# Write the reach of each net of the change
# The reach is the half perimeter of the box around the net's items and fixed points.
set out [open $report_dir/assignment_nets.tsv w]
puts $out "net\titems\tfixed_points\treach_um\tload_ff"
set longest {0 {}}
dict for {key names} $net_items {
  set points [expr {[dict exists $net_anchors $key] ? [dict get $net_anchors $key] : {}}]
  foreach name [lsort -unique $names] { lappend points [dict get $place $name] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$reach > [lindex $longest 0]} { set longest [list $reach $key] }
  puts $out "$key\t[llength [lsort -unique $names]]\t[expr {[llength $points] - [llength [lsort -unique $names]]}]\t[microns $reach]\t[format %.1f [lindex [net_load $key] 0]]"
}
close $out
puts "assign: longest net [lindex $longest 1], reach [microns [lindex $longest 0]] um"

# Write what each cluster gives and keeps
set out [open $report_dir/assignment_clusters.tsv w]
puts $out "cluster\tused\tleft"
set clusters [lsort -integer -unique [dict values $spare_cluster]]
foreach cluster $clusters {
  set used_cells [expr {[dict exists $used $cluster] ? [dict get $used $cluster] : {}}]
  set left {}
  dict for {cell names} $free {
    foreach spare $names {
      if {[dict get $spare_cluster $spare] == $cluster && ![dict exists $taken $spare]} { lappend left $cell }
    }
  }
  proc counts {cells} {
    set table {}
    foreach cell $cells { dict incr table [regsub {_ASAP7_75t_[A-Z]+$} $cell {}] }
    join [lmap {cell count} [lsort -stride 2 -index 0 $table] { format "%d %s" $count $cell }] ", "
  }
  puts $out "$cluster\t[counts $used_cells]\t[counts $left]"
  puts "assign: cluster $cluster uses [llength $used_cells], keeps [llength $left]"
}
close $out
puts "assign: wrote $::env(ASSIGNMENT_TCL)"
