# Bank partition views

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_bank/settings.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
file mkdir $views_dir

# Restart from the placement
read_db $build_dir/place.odb

# Write the constraints without the port drivers
source $::env(FLOW_DIR)/common/views_sdc.tcl
set ::clock_tree_built 0
read_sdc $views_sdc
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
