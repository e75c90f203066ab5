# Routed port timing of the top

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs/settings.tcl
set build_dir $::env(BUILD_DIR)
set out_file $::env(PORT_TIMING)
file mkdir [file dirname $out_file]

# Time the routed layout as its views were written
# The same constraints without port drivers and the same extracted wires of this corner.
read_db $build_dir/final.odb
read_spef $build_dir/final_${corner}_func.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final_${corner}_func.spef

# Collect the clocks and the ports they drive
set clocks [lmap clock [all_clocks] { get_name $clock }]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Write the worst setup path of every input and output port, clock by clock
# An input's setup is the capture edge less the latest arrival that the port allows, which is the
# timing model's setup arc. An output's clock-to-output is its latest arrival from the clock source, taken
# over several paths because an exception can put another path than the latest one first by slack.
set output_paths 20
set out [open $out_file w]
puts $out "direction\tport\tclock\tvalue_ps\tslack_ps\tkind"
set rows 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  foreach clock $clocks {
    if {$direction eq "input"} {
      set ends [sta::find_timing_paths -from $port -to [get_clocks $clock] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
      set ends [sta::find_timing_paths -from [get_clocks $clock] -to $port -path_delay max \
        -group_path_count $output_paths -endpoint_path_count $output_paths]
    } else {
      continue
    }
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set kind [expr {[$end is_path_delay] ? "max_delay" : "cycle"}]
    if {$direction eq "input"} {
      set port_pin [sta::get_port_pin_error pin $name]
      set arrival [expr {max([get_property $port_pin arrival_max_rise], [get_property $port_pin arrival_max_fall])}]
      set value [expr {[sta::time_sta_ui [$end target_clk_time]] - ($arrival + $slack)}]
    } else {
      set value [tcl::mathfunc::max {*}[lmap end $ends { sta::time_sta_ui [$end data_arrival_time] }]]
    }
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $direction $name $clock $value $slack $kind]
    incr rows
  }
}
close $out
puts "port timing: $rows port and clock pairs at $corner written to $out_file"
