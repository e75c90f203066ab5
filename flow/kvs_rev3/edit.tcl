# Metal-only edit of the released top

source $::env(FLOW_DIR)/kvs/settings.tcl
source $::env(FLOW_DIR)/kvs_rev3/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $::env(START_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHANGE_TCL)
source $::env(ASSIGNMENT_TCL)

# Record every cell as the start has it
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [cell_state $inst] }
puts "edit: [dict size $start_cells] start cells, fill included"

# An escaped Verilog name keeps its brackets as plain characters, which the database escapes
proc plain_name {name} {
  if {[string index $name 0] ne "\\"} { return $name }
  string map {[ \\[ ] \\]} [string range $name 1 end]
}
proc word_name {name} {
  string map {\\ "" [ _ ] _ . _ $ _} $name
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Record each net whose connections change, with its reason
set changed_nets {}
proc touch {net reason} {
  global changed_nets
  if {$net eq "NULL"} return
  set name [$net getName]
  if {[regexp {^spare_[0-9]+_low$} $name]} { set reason "tie net of a spare cluster" }
  if {![dict exists $changed_nets $name]} { dict set changed_nets $name $reason }
}
proc connect_pin {inst pin net reason} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "edit: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    touch $old $reason
    $iterm disconnect
  }
  $iterm connect $net
  touch $net $reason
}

# Tie net of the cluster nearest to a point
set tie_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> cluster]} {
    dict set tie_nets spare_${cluster}_low [centre $inst]
  }
}
proc nearest_tie {point} {
  global block tie_nets
  set best ""
  dict for {name tie_point} $tie_nets {
    set length [distance $point $tie_point]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $name] }
  }
  $block findNet [lindex $best 1]
}

# Nets of the change
# A new gate's output gets a net of its own. A register of the start gives its output net, and a port the
# output of its own input buffer where it has one.
proc output_net {inst pin name reason} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    touch $net $reason
  }
  return $net
}
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "edit: no port $name" }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  return $net
}
proc resolve {ref inst} {
  global block assignment
  switch [dict get $ref kind] {
    gate {
      set name rev3_net[word_name [dict get $ref net]]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        touch $net "new net of the change"
      }
      return $net
    }
    state {
      set name [dict get $ref instance]
      if {[dict exists $assignment $name]} {
        set register [$block findInst [dict get $assignment $name]]
        return [output_net $register [dict get $ref pin] rev3_net[word_name $name] "new register output"]
      }
      set register [$block findInst [plain_name $name]]
      if {$register eq "NULL"} { error "edit: no register $name in the start" }
      return [output_net $register [dict get $ref pin] [$register getName]_[dict get $ref pin] "register output"]
    }
    existing {
      set net [$block findNet [plain_name [dict get $ref net]]]
      if {$net eq "NULL"} { error "edit: no net [dict get $ref net] in the start" }
      return $net
    }
    port { return [port_net [dict get $ref name]] }
    const {
      if {[dict get $ref name] ne "0"} { error "edit: no spare ties a pin high" }
      return [nearest_tie [centre $inst]]
    }
  }
  error "edit: no net for [dict get $ref kind]"
}

# Connect the spare gates
# A spare of another type takes the gate's pins as its map gives them, with the pins mapped to 0 on its tie net.
set substituted 0
dict for {name pins} $gate_pins {
  set inst [$block findInst [dict get $assignment $name]]
  foreach {spare_pin gate_pin} [dict get $pin_maps $name] {
    if {$gate_pin ne $spare_pin} { set swapped 1 }
    if {$gate_pin eq "0"} {
      set net [nearest_tie [centre $inst]]
    } else {
      set net [resolve [dict get $pins $gate_pin] $inst]
    }
    connect_pin $inst $spare_pin $net "spare gate of the change"
  }
  if {[info exists swapped]} { incr substituted }
  unset -nocomplain swapped
}
puts "edit: [dict size $gate_pins] spare gates connected, $substituted of them on a spare of another type"

# Clock leaf nets below each clock port, without a clock gate on the way
# A leaf net drives register clock pins. Buffers and inverters of the tree are followed down from the port.
proc clock_leaves {port} {
  global block
  set leaves {}
  set frontier [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          if {![string match spare_* [$inst getName]]} { incr sinks }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      if {$sinks} { lappend leaves $net }
    }
    set frontier $next
  }
  return $leaves
}

# Scan input that follows a register in its chain, through buffers
# The new flop takes the net at that scan input and drives the scan input itself, so that a buffer of the link that
# also feeds logic keeps its input.
proc scan_link {register} {
  set frontier [list [[$register findITerm QN] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

# Connect the spare flops
# Each takes the clock leaf net of a register of its own clock, that register's scan enable, and its place in
# that register's chain right after it, so no chain ends on a new flop. The register is the one nearest to the
# flop counted with the next link of its chain, which the flop then drives. Only a register whose output drives
# the next scan input directly is taken: a link through buffers can run far along the band, and once rerouted it
# would not keep its distance from the clock trunk (run M13).
set new_registers {}
dict for {name entry} [dict get $change new_states] {
  set inst [$block findInst [dict get $assignment $name]]
  set here [centre $inst]
  set clock_ref [dict get $entry pins CLK]
  if {[dict get $clock_ref kind] ne "port"} { error "edit: $name is clocked by [dict get $clock_ref kind], not a clock port" }
  set best ""
  foreach leaf [clock_leaves [dict get $clock_ref name]] {
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$sink getMaster] isSequential] || [string match spare_* [$sink getName]]} continue
      if {[[$sink getMaster] getName] ni {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}} continue
      set link [scan_link $sink]
      if {$link eq "NULL" || [$link getNet] ne [[$sink findITerm QN] getNet]} continue
      set length [expr {[distance $here [centre $sink]] + [distance $here [centre [$link getInst]]]}]
      if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $leaf $sink] }
    }
  }
  if {$best eq ""} { error "edit: no chained register on a leaf of [dict get $clock_ref name] for $name" }
  lassign $best length leaf neighbour
  connect_pin $inst CLK $leaf "clock leaf net gaining a new register"
  connect_pin $inst SE [[$neighbour findITerm SE] getNet] "scan enable gaining a new register"
  dict for {pin ref} [dict get $entry pins] {
    if {$pin ne "CLK"} { connect_pin $inst $pin [resolve $ref $inst] "input of a new register" }
  }
  set own_out [output_net $inst QN rev3_net[word_name $name] "new register output"]
  set link [scan_link $neighbour]
  set link_net [$link getNet]
  connect_pin $inst SI $link_net "scan path through a new register"
  $link disconnect
  $link connect $own_out
  touch $own_out "scan path through a new register"
  dict set new_registers $name [list [$inst getName] [$leaf getName] [$neighbour getName] [[$link getInst] getName]]
  puts [format "edit: register %s on %s, clock leaf %s of %s (%.1f um to it and its chain successor), chain after %s" $name [$inst getName] \
    [$leaf getName] [$neighbour getName] [expr {$length / double($dbu)}] [$neighbour getName]]
}

# Move the changed registers to their new cones
set old_inputs {}
foreach item [dict get $change changed] {
  lassign [split [plain_name [dict get $item point]] /] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "edit: no register $name" }
  lappend old_inputs [[$inst findITerm $pin] getNet]
  connect_pin $inst $pin [resolve [dict get $item source] $inst] "input of a changed register"
  puts "edit: $name/$pin now from the new cone"
}

# Turn the gates that the change leaves without a load into spares
# A gate whose outputs have no load and no port keeps its place, its inputs move to the nearest tie net and
# its outputs lose their nets. Registers, blocks and the clock tree stay as they are.
set dead_gates {}
set removed_nets {}
set frontier [lmap net $old_inputs { $net getName }]
while {[llength $frontier]} {
  set next {}
  foreach net_name [lsort -unique $frontier] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [dict exists $tie_nets $net_name]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match spare_* [$driver getName]]} continue
    set tie [nearest_tie [centre $driver]]
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend next [$pin_net getName]
        connect_pin $driver [[$iterm getMTerm] getName] $tie "input of a gate turned spare"
      } elseif {[$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
          dict unset changed_nets [$pin_net getName]
          lappend removed_nets [$pin_net getName]
          odb::dbNet_destroy $pin_net
        }
      }
    }
    lappend dead_gates [list [$driver getName] [$master getName] [$tie getName]]
  }
  set frontier $next
}
foreach gate $dead_gates {
  puts "edit: [lindex $gate 0] ([lindex $gate 1]) left without a load, inputs on [lindex $gate 2]"
}

# Check that no cell changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { error "edit: cell $name was added" }
  if {[dict get $start_cells $name] ne [cell_state $inst]} { error "edit: cell $name changed" }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { error "edit: cells were removed" }
puts "edit: every cell kept, [llength $dead_gates] gates turned spare, [llength $removed_nets] nets removed"

# Write the lists and the edited layout
set out [open $report_dir/changed_nets.tsv w]
puts $out "net\treason"
dict for {name reason} [lsort -stride 2 -index 0 $changed_nets] { puts $out "$name\t$reason" }
foreach name [lsort $removed_nets] { puts $out "$name\tremoved, output of a gate turned spare" }
close $out
set out [open $report_dir/eco_nets.txt w]
puts $out [join [lsort [dict keys $changed_nets]] \n]
close $out
set out [open $report_dir/eco_removed_nets.txt w]
puts $out [join [lsort $removed_nets] \n]
close $out
set out [open $report_dir/new_spares.tsv w]
puts $out "cell\ttype\ttie_net"
foreach gate $dead_gates { puts $out [join $gate \t] }
close $out
set out [open $report_dir/used_spares.txt w]
puts $out [join [lsort [dict values $assignment]] \n]
close $out
set out [open $report_dir/new_registers.tsv w]
puts $out "register\tspare\tclock_leaf\tneighbour\tscan_successor"
dict for {name entry} $new_registers { puts $out "$name\t[join $entry \t]" }
close $out
puts "edit: [dict size $changed_nets] changed nets, [llength $removed_nets] removed"
write_db $build_dir/edit.odb
write_def $build_dir/edit.def
puts "edit: wrote $build_dir/edit.odb and edit.def"
