# Routing of the spare clusters' tie nets

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the scratch layout
# Every start net keeps its wires as special wiring here, so neither router moves it. Only the tie nets are
# regular nets with more than one pin.
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
set tie_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend tie_nets [$net getName]
  }
}
puts "route ties: [llength $tie_nets] nets to route, [expr {[llength [$block getNets]] - [llength $tie_nets]}] held or single-pin"
if {![llength $tie_nets]} { error "route ties: $::env(SCRATCH_DEF) has no net to route" }
foreach name $tie_nets {
  if {![string match spare_*_low $name]} { error "route ties: $name is no tie net of a spare cluster" }
}

# Route globally and in detail on the partition's signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/route_ties.congestion.rpt
set drc_file $report_dir/route_ties.drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -droute_end_iter $route_end_iteration -verbose 1

# Count the violations that the router left
if {![file exists $drc_file]} { error "route ties: the router wrote no report $drc_file" }
set violations 0
set drc_report [open $drc_file]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $drc_report
puts "route ties: $violations violations after detailed routing"
if {$violations > 0} { error "route ties: the router left $violations violations, see $drc_file" }

# Check that every tie net has wiring
foreach name $tie_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "route ties: $name has no wiring" }
}
write_def $::env(ROUTED_DEF)
puts "route ties: wrote $::env(ROUTED_DEF)"
