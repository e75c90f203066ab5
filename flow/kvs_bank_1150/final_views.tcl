# Bank partition routed views, 1.15 GHz grade

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank_1150/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
file mkdir $views_dir

# Restart from the routed layout
read_db $build_dir/final.odb

# Write the constraints without the port drivers
source $::env(FLOW_DIR)/common/views_sdc.tcl
set ::clock_tree_built 0
read_sdc $views_sdc

# Extract the routed wires
set_cut_resistances $cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef

# Time the tree as built, on the extracted wires
# The wires are read before the constraints, whose port budgets take their reference register from the arrivals
# then, and again after them for the loads that they set.
read_spef $views_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/${design}_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
