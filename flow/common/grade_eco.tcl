# Timing repair on the routed layout, 1.15 GHz grade

source $::env(FLOW_DIR)/$::env(GRADE_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$corners_script
source $::env(FLOW_DIR)/common/grade.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Restart from the detailed routes
read_db $build_dir/route.odb
set_dont_use $::env(DONT_USE_CELLS)
if {[slvt_share $slvt_pattern] >= $slvt_stop_share} { set_dont_use [get_lib_cells $slvt_pattern] }

# Read the constraints on the extracted wires
# The port budgets take their reference register from the arrivals when the constraints are read.
set_cut_resistances $cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef
foreach corner [dict keys $timing_corners] {
  puts [format "eco: routed, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup and hold on the extracted wires at both corners
# Changed nets are routed again, so the router's violations are counted once more.
keep_port_tree scan_en
pnr_repair_routed_timing $platform_dir/rcx_patterns.rules $setup_margin $routed_hold_margin $report_dir/eco.drc.rpt
foreach corner [dict keys $timing_corners] {
  puts [format "eco: repaired, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "eco: SLVT %.1f%% of the standard cells" [expr {100 * [slvt_share $slvt_pattern]}]]
set violations [router_violations $report_dir/eco.drc.rpt]
puts "eco: $violations violations after the repair"
if {$violations > 0} { error "eco: the repair left $violations violations, see $report_dir/eco.drc.rpt" }

# Trim the hold buffers that paths under the setup margin pay for, size up the drivers of slow constant port trees, route the
# changed nets again and repair once more
# On its routed wires the test mode buffer of G14 reached 370 ps at the core's reset synchronizer. A second and
# third round changed nothing in G16.
set trim [expr {[worst_slack -max -corner slow] < $setup_margin}]
if {$trim || [llength $routed_port_trees]} {
  global_route -start_incremental
  set trimmed [expr {$trim ? [trim_hold_buffers $setup_margin $hold_trim_threshold] : {}}]
  foreach port $routed_port_trees {
    size_port_tree_drivers $port $test_port_slew_target {}
    keep_port_tree $port
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_trim.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [router_violations $report_dir/eco_trim.drc.rpt]
  puts "eco: [llength $trimmed] hold buffers taken out, $violations violations after routing the changed nets"
  if {$violations > 0} { error "eco: routing the changed nets left $violations violations" }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_trim.spef
  read_spef $build_dir/eco_trim.spef
  pnr_repair_routed_timing $platform_dir/rcx_patterns.rules $setup_margin $routed_hold_margin $report_dir/eco_again.drc.rpt
  set violations [router_violations $report_dir/eco_again.drc.rpt]
  puts "eco: $violations violations after the second repair"
  if {$violations > 0} { error "eco: the second repair left $violations violations" }
  foreach corner [dict keys $timing_corners] {
    puts [format "eco: repaired again, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Swap the scan flops that start a path missing setup to LVT
# The repairs may not change a scan flop, since the flow bars them to keep synthesis from using them, so a slow
# RVT flop stays at the head of a late path (G15: 132 ps from clock to QN at ``rdat_data[324]``). The LVT twin has
# the same footprint and pins, and the wires stay as routed. Swapped under the setup margin, 59 flops took 7 ps of
# hold at FF for 0.4 ps of setup (G18).
if {[worst_slack -max -corner slow] < 0} {
  set swapped [swap_start_flops 0 R L]
  foreach corner [dict keys $timing_corners] {
    puts [format "eco: %d start flops in LVT, %s setup WNS %.1f ps, hold WNS %.1f ps" [llength $swapped] $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Split the long nets and size up the drivers of the nets that the trim left over their slew limit
# Hold buffers that the trim takes out may have carried a long net, and the second repair left such nets at up to
# 380 ps at SS (G19). repair_design here cost 300 ps of setup even with the clock nets held (G20), so only the
# nets over their limits are split where their wire is the cause, and their drivers sized up in place.
set slew_pins [limit_violations]
if {$slew_pins} {
  global_route -start_incremental
  set split [split_slow_nets $slew_split_buffer]
  set sized [size_up_slow_drivers]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_slew.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [router_violations $report_dir/eco_slew.drc.rpt]
  if {$violations > 0} { error "eco: routing after sizing for slew left $violations violations" }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_slew.spef
  read_spef $build_dir/eco_slew.spef
  foreach corner [dict keys $timing_corners] {
    puts [format "eco: %d pins over their limits, %d nets split, %d drivers sized up, %s setup WNS %.1f ps, hold WNS %.1f ps, %d pins left" \
      $slew_pins [llength $split] [llength $sized] $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [limit_violations]]
  }
}
puts [format "eco: SLVT %.1f%% of the standard cells" [expr {100 * [slvt_share $slvt_pattern]}]]

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the macros, the supplies and the placement
source $::env(FLOW_DIR)/common/layout_checks.tcl
check_macros $report_dir/final.macros.rpt
check_supplies $report_dir/final.supply.rpt
check_legal $report_dir/final.legal.rpt

# Save the routed layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v
puts "eco: wrote $build_dir/final.odb, .def and .v"
