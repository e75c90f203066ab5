# Clock arrivals of a routed top

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs/settings.tcl
set build_dir $::env(BUILD_DIR)
set spef_file $build_dir/final_${corner}_func.spef
set out_file $::env(ARRIVALS_OUT)
file mkdir [file dirname $out_file]
if {![file exists $spef_file]} { error "arrivals: no extracted wires $spef_file" }

# Read the routed layout, its extracted wires and the functional constraints behind the tree
# The wires are read again after the constraints, as the final timing does, so that a load set by the
# constraints is timed with them.
read_db $build_dir/final.odb
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef_file

# Write the clock arrival of every register and macro clock pin
set out [open $out_file.part w]
puts $out "item\tvalue_ps"
set clock_pins 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e9} {
    incr unclocked
    continue
  }
  puts $out [format "clock_arrival %s\t%.3f" [get_full_name $pin] $arrival]
  incr clock_pins
}
close $out
if {!$clock_pins} { error "arrivals: no clocked register pin" }
file rename -force $out_file.part $out_file
puts "arrivals: $clock_pins clock pins of $build_dir/final.odb at $corner written to $out_file,\
  $unclocked register pins without a clock arrival"
