# Bank partition final reports, 1.15 GHz grade

# Load one corner a session, as sign-off times them
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank_1150/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the routed layout
read_db $build_dir/final.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

# Extract the routed wires
set_cut_resistances $cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_$corner.spef
puts "final: wrote $build_dir/final_$corner.spef"

# Read the wires, the constraints behind the tree, then the wires again
# The port budgets take the reference register's distance from the mean arrival when the constraints are read,
# which the extraction above does not give until its file is read. A load set by the constraints is timed
# rightly only once the wires are read after it.
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

# Report timing
source $::env(FLOW_DIR)/common/reports.tcl
stage_reports final_$corner

# Report the reference register's distance from the mean clock arrival
puts [format "final_%s: reference register %.2f ps from the mean clock arrival" $corner $reference_offset]

# Report the clock tree
source $::env(FLOW_DIR)/kvs_bank/clock_report.tcl
clock_pin_report $report_dir/final_$corner.clock_pins.rpt [list $corner]
report_clock_skew -digits 1 > $report_dir/final_$corner.clock.rpt
report_clock_skew -hold -digits 1 >> $report_dir/final_$corner.clock.rpt
report_clock_latency -digits 1 >> $report_dir/final_$corner.clock.rpt
