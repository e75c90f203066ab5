# Flat timing of kvs

# Take the run's settings from the environment
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set tag [expr {$top eq "kvs" ? "${mode}_$corner" : "${top}_${mode}_$corner"}]
set run_dir $out_dir/$tag
set summary_file $out_dir/summary_$tag.txt
set pins_file $out_dir/pins_$tag.tsv
file mkdir $run_dir $out_dir/liberty
file delete -force $summary_file $pins_file
sta::set_thread_count $::env(FLAT_THREADS)
set summary {}

proc say {message} {
  puts "flat timing: $message"
  flush stdout
}

# Keep a line for the summary and print it
proc note {line} {
  lappend ::summary $line
  puts $line
  flush stdout
}

proc write_summary {} {
  set handle [open $::summary_file w]
  puts $handle [join $::summary \n]
  close $handle
}

# Stop with a failed result that the summary also records
proc stop {message} {
  note "result FAIL: $message"
  write_summary
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    stop "missing file: $what ($path)"
  }
}

# Format a time in ps, or a dash where no path was timed
proc ps {value} {
  if {$value eq "" || abs($value) > 1e6} { return "-" }
  return [format %.1f $value]
}

proc smaller {first second} {
  if {$first eq ""} { return $second }
  if {$second eq ""} { return $first }
  return [expr {min($first, $second)}]
}

proc larger {first second} {
  if {$first eq ""} { return $second }
  if {$second eq ""} { return $first }
  return [expr {max($first, $second)}]
}

# Read a nested dictionary entry, or a default where it is missing
proc lookup {values args} {
  set keys [lrange $args 0 end-1]
  if {[dict exists $values {*}$keys]} { return [dict get $values {*}$keys] }
  return [lindex $args end]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

if {$top eq "kvs"} {
  note "flat timing of kvs: mode $mode, corner $corner"
} elseif {$top eq "kvs_bank"} {
  note "timing of kvs_bank alone at its budgets, for comparison with the flat run: mode $mode, corner $corner"
} else {
  stop "unknown top $top"
}

# Check every input file before reading any
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc_file $::env(FLAT_SDC)
set lib_dir $::env(FLAT_LIB_DIR)
set netlists [list $top_netlist]
require_file $top_netlist "$top netlist"
require_file $top_spef "$top parasitics"
require_file $sdc_file "constraints"
note [format "%-18s %s" "$top netlist" $top_netlist]
note [format "%-18s %s" "$top parasitics" $top_spef]
if {$top eq "kvs"} {
  set bank_netlist $::env(FLAT_BANK_NETLIST)
  require_file $bank_netlist "partition netlist"
  set netlists [list $bank_netlist $top_netlist]
  note "kvs_bank netlist   $bank_netlist"
}
note "constraints        $sdc_file"

# Find the threshold flavours that the netlists use
set flavours {}
foreach netlist $netlists {
  set text [read_text $netlist]
  foreach {suffix flavour} {R RVT L LVT SL SLVT} {
    if {[regexp "_ASAP7_75t_$suffix\\M" $text] && $flavour ni $flavours} { lappend flavours $flavour }
  }
}
unset text
if {![llength $flavours]} { stop "no ASAP7 cell found in the netlists" }

# Copy the register libraries with the clock gates' enable condition taken off
# OpenSTA reads the condition on the gate's clock arc as a constant once scan_en is held, and then passes no
# clock edge, which would leave the gated registers untimed in shift mode.
set lib_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set libs {}
foreach flavour $flavours {
  foreach {group date} $lib_dates { lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz }
  set source $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  require_file $source "register library"
  set text [read_text $source]
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  set copy $out_dir/liberty/[file tail $source]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  say "$flavour register library copied with $count clock-gate conditions taken off"
  lappend libs $copy
}

# Read the cell libraries of the corner, the SRAM's typical view last
# The first library read sets the units, and the constraints are written in ps and fF.
lappend libs $lib_dir/fakeram_256x128.lib
suppress_msg 1212
foreach lib $libs {
  require_file $lib "cell library"
  read_liberty $lib
}
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp {time 1ps} $units] || ![regexp {capacitance 1fF} $units]} { stop "library units are not ps and fF" }
note "libraries          [join $flavours { }] at $corner, fakeram_256x128 (typical view only)"

# Link the design, the partition's netlist under every instance at the top
say "linking"
foreach netlist $netlists { read_verilog $netlist }
if {[catch {link_design $top} linked] || !$linked} { stop "$top did not link" }
set banks {}
if {$top eq "kvs"} {
  foreach cell [get_cells * -filter "ref_name == kvs_bank"] { lappend banks [get_full_name $cell] }
  set banks [lsort -dictionary $banks]
  if {[llength $banks] != 8} { stop "[llength $banks] instances of kvs_bank found, not 8" }
}

# Refuse any cell left without a timing view, except cells with a layout alone
set unknown {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  set cell [[$instance cell] name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { dict incr unknown $cell }
}
if {[dict size $unknown]} { stop "cells without a timing view: $unknown" }
if {$top eq "kvs"} {
  note "instances          [join $banks { }] of kvs_bank, [sta::network_leaf_instance_count] cells in all"
} else {
  note "cells              [sta::network_leaf_instance_count]"
}

# Name the parasitics of each instance
# FLAT_BANK_SPEF serves every instance, and FLAT_INSTANCE_SPEFS (instance and file pairs) names others.
set instance_spef {}
if {$top eq "kvs"} {
  foreach bank $banks {
    if {$::env(FLAT_BANK_SPEF) ne ""} { dict set instance_spef $bank $::env(FLAT_BANK_SPEF) }
  }
  foreach {bank path} $::env(FLAT_INSTANCE_SPEFS) {
    if {$bank ni $banks} { stop "parasitics named for $bank, which is no instance of kvs_bank" }
    dict set instance_spef $bank $path
  }
  foreach bank $banks {
    if {![dict exists $instance_spef $bank]} { stop "no parasitics named for $bank" }
    require_file [dict get $instance_spef $bank] "parasitics of $bank"
  }
}

# Read the top's parasitics, then the partition's once per instance
say "reading parasitics"
if {[catch {read_spef $top_spef} message]} { stop "cannot read $top_spef: $message" }
foreach bank $banks {
  set path [dict get $instance_spef $bank]
  if {[catch {read_spef -path $bank $path} message]} { stop "cannot read $path for $bank: $message" }
  note [format "%-18s %s" "$bank parasitics" $path]
}

# Count the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read report_parasitic_annotation"
}
set handle [open $run_dir/annotation.rpt w]
puts $handle $annotation
close $handle

# Leave out drivers whose net has no load, such as an unused input port
set loadless 0
set section ""
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {[regexp {^Found \d+ (unannotated|partially)} $name -> section] || $name eq ""} continue
  if {$section eq ""} { stop "cannot read report_parasitic_annotation line '$line'" }
  if {[catch {sta::get_port_pin_error pin $name} driver]} { stop "cannot find unannotated driver $name" }
  set loads 0
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $driver && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} { incr loads }
  }
  $iterator finish
  if {$loads == 0} {
    incr loadless
    if {$section eq "unannotated"} { incr unannotated -1 } else { incr partial -1 }
  }
}
note "annotation         $unannotated unannotated, $partial partially unannotated drivers ($loadless without loads left out)"
if {$unannotated > 0 || $partial > 0} {
  stop "$unannotated unannotated and $partial partially unannotated drivers (see $run_dir/annotation.rpt)"
}

# Name the region of a pin: an instance of the partition, or the top's own logic
set home [expr {$top eq "kvs" ? "spine" : $top}]
proc region_of {name} {
  foreach bank $::banks {
    if {[string match $bank/* $name]} { return $bank }
  }
  return $::home
}

# Name the spine register nearest the mean clock arrival of the spine's registers
# The top's constraints count its port budgets from that mean, where the partitions are blocks. Flat, the
# partitions' registers would join the mean and move it, so the constraints take this register instead. A
# clock of any period serves here, since only the arrivals count; the constraints create it again.
if {$top eq "kvs"} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set spine_arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[region_of [get_full_name $pin]] ne $home} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} continue
    lappend spine_arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
  if {![llength $spine_arrivals]} { stop "no clocked register found in the spine" }
  set spine_mean [expr {[tcl::mathop::+ {*}[lmap entry $spine_arrivals { lindex $entry 1 }]] / [llength $spine_arrivals]}]
  set spine_clock_reference [lindex [lsort -real -index 1 [lmap entry $spine_arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $spine_mean)}]
  }]] 0 0]
}

# Read the mode's constraints behind the built tree
# They set every port load before they ask for an arrival, so the parasitics read above stay valid.
say "reading $sdc_file"
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} { stop "constraints failed: $message" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Check the derates and read the uncertainties as the timer holds them
write_sdc -no_timestamp $run_dir/effective.sdc
set effective [read_text $run_dir/effective.sdc]
foreach {edge value} {early 0\\.950* late 1\\.050*} {
  set whole [regexp -line "^set_timing_derate -$edge $value\\s*$" $effective]
  set cells [regexp -line "^set_timing_derate -cell_delay -$edge $value\\s*$" $effective]
  set nets [regexp -line "^set_timing_derate -net_delay -$edge $value\\s*$" $effective]
  if {!$whole && !($cells && $nets)} { stop "the $edge derate of 5% is not in force on cells and nets" }
}
foreach {edge value} {early 0\\.90* late 1\\.10*} {
  set sram [regexp -line "^set_timing_derate -cell_delay -$edge $value \\\[get_lib_cells \\{fakeram_256x128/fakeram_256x128\\}\\\]" $effective]
  if {!$sram} { stop "the $edge derate of 10% is not in force on fakeram_256x128" }
}
note "derates            cells and nets 0.95 and 1.05, fakeram_256x128 cells 0.90 and 1.10"
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) [^\n]*\mclk\M} $effective -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold ([0-9.]+) [^\n]*\mclk\M} $effective -> hold_uncertainty]} {
  stop "cannot read the uncertainty of clk"
}
set period [get_property [get_clocks clk] period]
if {[regexp {set_input_delay [^\n]*\{clk\}[^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $effective -> reference]} {
  note "clk port reference $reference"
}

# Time the whole design
say "timing"
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $run_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $run_dir/hold.rpt

# Collect the mean clock latency of the registers of each region
set latency_sum {}
set latency_count {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [[[$pin instance] cell] name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} continue
  set region [region_of [get_full_name $pin]]
  dict set latency_sum $region [expr {[lookup $latency_sum $region 0] + ($early + $late) / 2.0}]
  dict incr latency_count $region
}
set regions [concat $banks $home]
set latency {}
foreach region $regions {
  if {![dict exists $latency_count $region]} { stop "no clocked register found in $region" }
  dict set latency $region [expr {[dict get $latency_sum $region] / [dict get $latency_count $region]}]
}
note "clk                period [ps $period] ps, uncertainty [ps $setup_uncertainty] setup and [ps $hold_uncertainty] hold"
note "mean clk latency   [join [lmap region $regions { format {%s %s} $region [ps [dict get $latency $region]] }] {, }]"

# Find the worst slack of the paths ending in each region
# A path that starts or ends at a port of the top counts under "ports", since the port budgets of the top
# decide it rather than either level's logic.
set ending {}
set endpoints {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set region [region_of [get_full_name [$end pin]]]
    if {$top eq "kvs" && ([[$end pin] is_top_level_port] || [[get_property $end startpoint] is_top_level_port])} {
      set region ports
    }
    set slack [sta::time_sta_ui [$end slack]]
    dict set ending $region $side [smaller [lookup $ending $region $side {}] $slack]
    if {$side eq "max"} { dict incr endpoints $region }
  }
}

# Name the port group of a partition pin
proc group_of {port} {
  foreach {pattern group} {rc_* rc_* wc_credit* wc_credit wc_* wc_* rd_* rd_* rst_n rst_n scan_in* scan_in scan_out* scan_out} {
    if {[string match $pattern $port]} { return $group }
  }
  return other
}

# List the partition's pins: those of each instance at the top, or its own ports alone
set boundary {}
if {$top eq "kvs"} {
  foreach bank $banks {
    foreach pin [get_pins $bank/*] {
      lappend boundary [list $bank [string range [get_full_name $pin] [string length $bank/] end] $pin]
    }
  }
} else {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    lappend boundary [list - $name [sta::get_port_pin_error pin $name]]
  }
}

# Tell whether a partition pin meets a port of the top through buffers and inverters alone
proc port_fed {pin side} {
  set seen {}
  set frontier [list $pin]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    set iterator [$current connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[dict exists $seen $other]} continue
      dict set seen $other 1
      if {[$other is_top_level_port] && [expr {$side eq "in" ? [$other is_driver] : [$other is_load]}]} {
        $iterator finish
        return 1
      }
      if {![$other is_leaf]} continue
      set cell [[$other instance] liberty_cell]
      if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
      set wanted [expr {$side eq "in" ? "output" : "input"}]
      if {[get_property $other direction] ne $wanted} continue
      foreach next [get_pins -of_objects [$other instance]] {
        if {[get_property $next direction] ne $wanted} { lappend frontier $next }
      }
    }
    $iterator finish
  }
  return 0
}

# Time each partition pin at its leaf pins inside the partition
# A pin's slack is that of the worst path through it, and at the top each such path crosses between the spine
# and the instance, since every partition port meets a register on the partition's side. The outside delays,
# taken against the instance's mean clock latency, approximate the input or output delays that the partition's
# own constraints would need to give the same times. The spare times below compare slacks and need no estimate.
set crossing {}
set pin_rows {}
foreach entry $boundary {
  lassign $entry bank port pin
  if {$port eq "clk" || [get_property $pin direction] ni {input output}} continue
  set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
  set inside [expr {$bank eq "-" ? "*" : "$bank/*"}]
  set region [expr {$bank eq "-" ? $home : $bank}]
  set bank_latency [dict get $latency $region]
  set iterator [$pin connected_pin_iterator]
  set leaves {}
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] || ![string match $inside [get_full_name $other]]} continue
    set leaf_direction [get_property $other direction]
    if {($side eq "in" && $leaf_direction eq "input") || ($side eq "out" && $leaf_direction eq "output")} {
      lappend leaves $other
    }
  }
  $iterator finish
  if {![llength $leaves]} { stop "$bank/$port reaches no cell inside the partition" }
  set row [dict create setup {} hold {} outside_max {} outside_min {}]
  foreach leaf $leaves {
    foreach edge {rise fall} {
      set setup_slack [get_property $leaf slack_max_$edge]
      set hold_slack [get_property $leaf slack_min_$edge]
      set late [get_property $leaf arrival_max_$edge]
      set early [get_property $leaf arrival_min_$edge]
      if {$setup_slack ne "" && abs($setup_slack) < 1e6} {
        dict set row setup [smaller [dict get $row setup] $setup_slack]
        if {$side eq "in"} {
          set outside [expr {$late - $bank_latency}]
        } else {
          set outside [expr {$period + $bank_latency - $setup_uncertainty - ($late + $setup_slack)}]
        }
        dict set row outside_max [larger [dict get $row outside_max] $outside]
      }
      if {$hold_slack ne "" && abs($hold_slack) < 1e6} {
        dict set row hold [smaller [dict get $row hold] $hold_slack]
        if {$side eq "in"} {
          set outside [expr {$early - $bank_latency}]
        } else {
          set outside [expr {$bank_latency + $hold_uncertainty - ($early - $hold_slack)}]
        }
        dict set row outside_min [smaller [dict get $row outside_min] $outside]
      }
    }
  }
  # Leave pins joined straight to the top's ports out of the crossings, since their paths count under ports
  if {$top ne "kvs" || ![port_fed $pin $side]} {
    foreach {check key} {max setup min hold} {
      dict set crossing $region $side $check [smaller [lookup $crossing $region $side $check {}] [dict get $row $key]]
    }
  }
  lappend pin_rows [list $bank $port [group_of $port] $side {*}[lmap key {setup hold outside_max outside_min} { ps [dict get $row $key] }]]
}

# Write every partition pin's times
set handle [open $pins_file w]
puts $handle [join {instance port group direction setup_slack hold_slack outside_max outside_min} \t]
foreach row $pin_rows { puts $handle [join $row \t] }
close $handle

# Read the partition's own times at its pins, where a run of it alone has written them
set alone {}
if {$top eq "kvs" && $::env(FLAT_ALONE_PINS) ne ""} {
  require_file $::env(FLAT_ALONE_PINS) "pin times of kvs_bank alone"
  foreach line [lrange [split [string trim [read_text $::env(FLAT_ALONE_PINS)]] \n] 1 end] {
    lassign [split $line \t] bank port group direction setup hold
    dict set alone $port [list $setup $hold]
  }
  note "kvs_bank alone     $::env(FLAT_ALONE_PINS)"
}

# Gather the worst times of each port group
# The spare time of a pin is its flat slack less its slack in the partition alone: what the outside leaves of
# its budget there, in setup, and the outside's own least delay over the budget's minimum, in hold.
set groups {}
foreach row $pin_rows {
  lassign $row bank port group side setup hold
  dict set groups $group direction $side
  foreach {key value} [list setup $setup hold $hold] {
    if {$value eq "-"} continue
    if {$value < [lookup $groups $group $key 1e9]} {
      dict set groups $group $key $value
      dict set groups $group ${key}_at [expr {$bank eq "-" ? $port : "$bank/$port"}]
    }
  }
  if {![dict size $alone]} continue
  if {![dict exists $alone $port]} { stop "$bank/$port has no times in $::env(FLAT_ALONE_PINS)" }
  foreach key {setup hold} own [dict get $alone $port] value [list $setup $hold] {
    if {$value eq "-" || $own eq "-"} continue
    dict set groups $group alone_$key [smaller [lookup $groups $group alone_$key {}] $own]
    dict set groups $group spare_$key [smaller [lookup $groups $group spare_$key {}] [expr {$value - $own}]]
  }
}

# Write the table of regions
if {$top eq "kvs"} {
  note ""
  note "worst slack by region in ps (end: paths ending there; in and out: paths from the spine into the instance and back;"
  note "ports: paths from or to a port of the top, wherever they end)"
  note [format "%-8s %10s %10s %10s %10s %10s %10s %10s" region setup_end hold_end setup_in hold_in setup_out hold_out endpoints]
  foreach region [concat $regions ports] {
    set row [list [ps [lookup $ending $region max {}]] [ps [lookup $ending $region min {}]]]
    foreach side {in out} {
      foreach check {max min} {
        lappend row [expr {$region in [list $home ports] ? "-" : [ps [lookup $crossing $region $side $check {}]]}]
      }
    }
    note [format "%-8s %10s %10s %10s %10s %10s %10s %10s" $region {*}$row [lookup $endpoints $region 0]]
  }
}

# Write the table of partition port groups
set group_names {rc_* wc_* wc_credit rd_* rst_n scan_in scan_out}
note ""
if {$top eq "kvs"} {
  note "worst slack by partition port group in ps, over all eight instances"
  if {[dict size $alone]} { note "(alone: kvs_bank at its own budgets; spare: least flat slack less alone slack of one pin)" }
} else {
  note "worst slack by port group in ps"
}
note [format "%-10s %-4s %8s %-22s %8s %-22s %8s %8s %8s %8s" group dir setup at hold at alone_su alone_ho spare_su spare_ho]
foreach group $group_names {
  if {![dict exists $groups $group]} { stop "no pin of port group $group found" }
  set entry [dict get $groups $group]
  note [format "%-10s %-4s %8s %-22s %8s %-22s %8s %8s %8s %8s" $group [dict get $entry direction] \
    [ps [lookup $entry setup {}]] [lookup $entry setup_at -] [ps [lookup $entry hold {}]] [lookup $entry hold_at -] \
    [ps [lookup $entry alone_setup {}]] [ps [lookup $entry alone_hold {}]] \
    [ps [lookup $entry spare_setup {}]] [ps [lookup $entry spare_hold {}]]]
}

# Judge the run
note ""
note "worst setup [ps $worst_setup] ps, worst hold [ps $worst_hold] ps (paths in $run_dir, pins in $pins_file)"
foreach group {rc_* wc_* wc_credit rd_*} {
  if {![dict exists $groups $group setup] || ![dict exists $groups $group hold]} { stop "port group $group has no timed path" }
}
if {[ps $worst_setup] eq "-" || [ps $worst_hold] eq "-"} { stop "no timed path" }
if {$top ne "kvs"} {
  note "result DONE (the partition's own slack is judged by its sign-off)"
  write_summary
  exit 0
}
if {$worst_setup < 0 || $worst_hold < 0} { stop "negative slack: setup [ps $worst_setup] ps, hold [ps $worst_hold] ps" }

# Hold the spine to its side of the revised budgets
# A group with negative spare time meets flat timing only on the partition's own slack, which a change inside
# the partition may take. Setup spares are judged at the slow corner alone, and hold spares at every corner run,
# because a hold spare can be worse at the slow corner than at the fast one.
if {![dict size $alone]} { stop "no pin times of kvs_bank alone, so the spare times cannot be judged" }
set spare_checks [list hold "the spine gives less than the least outside delay of the partition's budgets"]
if {$corner eq "SS"} {
  set spare_checks [linsert $spare_checks 0 setup "the spine takes more than its share of the period"]
}
set faults {}
foreach {check fault} $spare_checks {
  set over {}
  foreach group $group_names {
    set spare [lookup $groups $group spare_$check {}]
    if {$spare eq ""} { stop "port group $group has no spare $check time" }
    if {$spare < 0} { lappend over "$group [ps $spare] ps" }
  }
  if {[llength $over]} {
    lappend faults "negative spare $check time, $fault: [join $over {, }]"
  } else {
    note "spare $check time of every port group is at least 0"
  }
}
if {[llength $faults]} { stop [join $faults {; }] }
note "result PASS"
write_summary
exit 0
