# Timing of one partition layout for the comparison with its start

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank/settings.tcl
set out_file $::env(TIMING_OUT)
file mkdir [file dirname $out_file]

# Read the routed layout, its extracted wires of this corner and the mode's constraints
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
set out [open $out_file w]
puts $out "item\tvalue_ps"

# Write the worst register-to-register setup and hold slacks
foreach side {max min} name {setup hold} {
  set ends [sta::find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "timing: no register-to-register $name path" }
  puts $out [format "internal_%s\t%.3f" $name [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# Write the clock arrival of every clocked register and macro pin
set clock_pins 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e9} continue
  puts $out [format "clock_arrival %s\t%.3f" [get_full_name $pin] $arrival]
  incr clock_pins
}
if {!$clock_pins} { error "timing: no clocked register pin" }

# Write every input's setup and hold arc and every output's latest and least arrival
# An input's arc is its required time less its arrival at the port, which leaves out the port budget's
# reference register. The constraints take that register as the one nearest the mean clock arrival, and a change
# of a hundredth of a ps in the mean, as new wires beside a clock net give, can choose another register. Clock
# reconvergence pessimism is left out of the port paths for the same reason.
sta::set_crpr_enabled 0
set clock_ports [lmap source [get_property [lindex [all_clocks] 0] sources] { get_full_name $source }]
set port_rows 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  foreach side {max min} name_side {setup hold} {
    if {$direction eq "input"} {
      set ends [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
      set ends [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      continue
    }
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {$direction eq "input"} {
      set port_pin [sta::get_port_pin_error pin $name]
      set arrivals [lmap edge {rise fall} { get_property $port_pin arrival_${side}_$edge }]
      if {$side eq "max"} {
        set arc [expr {[tcl::mathfunc::max {*}$arrivals] + $slack}]
      } else {
        set arc [expr {[tcl::mathfunc::min {*}$arrivals] - $slack}]
      }
      puts $out [format "port_%s %s\t%.3f" $name_side $name $arc]
    } else {
      puts $out [format "port_arrival_%s %s\t%.3f" $side $name [sta::time_sta_ui [$end data_arrival_time]]]
    }
    incr port_rows
  }
}
if {!$port_rows} { error "timing: no timed port" }
close $out
puts "timing: $clock_pins clock pins and $port_rows port rows of $::env(LAYOUT_DB) at $corner written to $out_file"
