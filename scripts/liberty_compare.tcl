# Routed port timing of one level

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set build_dir $::env(BUILD_DIR)
set out_file $::env(PORT_TIMING)
file mkdir [file dirname $out_file]

# Time the routed layout as its views were written
# The same constraints without port drivers and the same extracted wires of this corner. The wires are read
# before the constraints, whose port budgets take their reference register from the arrivals then, and again
# after them for the loads that they set.
read_db $build_dir/final.odb
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# Collect the clocks and the ports they drive
set clocks [lmap clock [all_clocks] { get_name $clock }]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Write the worst setup and hold path of every input and output port, clock by clock
# An input's setup is the capture edge less the latest arrival that the port allows, and its hold the earliest
# arrival that the port allows less the capture edge, which are the timing model's setup and hold arcs. An
# output's clock-to-output is its latest or least arrival from the clock source, taken over several paths
# because an exception can put another path than the latest or least one first by slack.
set output_paths 20
set out [open $out_file w]
puts $out "direction\tport\tclock\tpath_delay\tvalue_ps\tslack_ps\tkind"
set rows 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  foreach clock $clocks {
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [sta::find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [sta::find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side \
          -group_path_count $output_paths -endpoint_path_count $output_paths]
      }
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      set kind [expr {[$end is_path_delay] ? "max_delay" : "cycle"}]
      set edge [sta::time_sta_ui [$end target_clk_time]]
      if {$direction eq "input"} {
        set port_pin [sta::get_port_pin_error pin $name]
        set arrivals [lmap edge_name {rise fall} { get_property $port_pin arrival_${side}_$edge_name }]
        if {$side eq "max"} {
          set value [expr {$edge - ([tcl::mathfunc::max {*}$arrivals] + $slack)}]
        } else {
          set value [expr {[tcl::mathfunc::min {*}$arrivals] - $slack - $edge}]
        }
      } else {
        set arrivals [lmap end $ends { sta::time_sta_ui [$end data_arrival_time] }]
        set value [tcl::mathfunc::$side {*}$arrivals]
      }
      puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $direction $name $clock $side $value $slack $kind]
      incr rows
    }
  }
}
close $out
puts "port timing: $rows port, clock and path delay rows of $design at $corner written to $out_file"
