# Worst paths through the change

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/kvs/settings.tcl
set build_dir $::env(BUILD_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef_file $build_dir/final_${corner}_$mode.spef
if {![file exists $spef_file]} { error "change paths: no extracted wires $spef_file" }

read_db $build_dir/final.odb
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef_file

# Output pins of the spares that the change uses
set list_file [open $::env(USED_SPARES)]
set names [split [string trim [read $list_file]] \n]
close $list_file
set pins {}
foreach name $names {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "change paths: no cell $name" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend pins [get_pins $name/[[$iterm getMTerm] getName]] }
  }
}
if {![llength $pins]} { error "change paths: no output pin in $::env(USED_SPARES)" }

# Report the worst setup and hold paths through them
set out_file $::env(PATHS_OUT)
file delete -force $out_file
foreach side {max min} name {setup hold} {
  set ends [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} { error "change paths: no $name path through the change" }
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] }]] 0]
  puts [format "change paths: %s %s at %s, %d endpoints, worst %.1f ps at %s" $mode $name $corner [llength $ends] {*}$worst]
  report_checks -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} \
    -digits 1 >> $out_file
}
