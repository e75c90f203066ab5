# Top routed views, 1.15 GHz grade

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs_1150/settings.tcl
source $::env(FLOW_DIR)/common/grade.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
file mkdir $views_dir

# Restart from the routed layout
read_db $build_dir/final.odb

# Write the constraints without the port drivers
source $::env(FLOW_DIR)/common/views_sdc.tcl

# Time the tree as built, on the wires that the final timing extracted for this corner
# The wires are read before the constraints, whose port budgets take their reference register from the arrivals
# then, and again after them for the loads that they set.
read_spef $build_dir/final_${corner}_func.spef
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final_${corner}_func.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Write the abstract once, with the slow corner
# The grid declares no supply pins, and the bumps land on its M9 straps, so each M9 strap of VDD and VSS
# becomes a pin shape of its net for the abstract. The database is not written back.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set supply_layer [[ord::get_db_tech] findLayer M9]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set shapes 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $supply_layer} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr shapes
      }
    }
    if {!$shapes} { error "views: no M9 strap of $net_name" }
    puts "views: $net_name pins on $shapes M9 straps"
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
