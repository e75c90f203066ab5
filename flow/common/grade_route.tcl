# Detailed routing, 1.15 GHz grade

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(GRADE_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the global routes
read_db $build_dir/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail, the nets of the given drivers first
set first_nets {}
foreach inst [get_cells -quiet $first_net_drivers] {
  lappend first_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
}
puts "route: [llength $first_nets] nets first"
set first_option [expr {[llength $first_nets] ? [list -first_nets $first_nets] : {}}]
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1 {*}$first_option
set violations [router_violations $report_dir/route.drc.rpt]
puts "route: $violations violations after detailed routing"
if {$violations > 0} { error "route: the router left $violations violations, see $report_dir/route.drc.rpt" }

# Save the stage before extraction, which drops the router's patches
write_db $build_dir/route.odb
puts "route: wrote $build_dir/route.odb"
