# Top slow and fast corner views

# Take the run's settings from the environment
set platform_dir $::env(PLATFORM_DIR)
set vt_flavours $::env(VT_FLAVOURS)
set threads $::env(THREADS)
set_thread_count $threads

# Load the tool's own commands
source $::env(PNR_HOOKS)

# Name the corners before any library is read
define_corners {*}[dict keys $timing_corners]

# Read the technology, cell and partition abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  set tag [string map {VT ""} $flavour]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Read each corner's cell libraries and the partition's views of the same corner
# The partition's view carries its own clock insertion delay at that corner, which the tree balances. At the
# slow corner the budget view stands in for setup, so that setup repair holds the spine to its share of each
# path, and at both corners the hold budget view stands in for hold, so that hold repair gives each partition
# pin the least outside delay of its budget.
set lib_dir $platform_dir/lib/NLDM
set lib_date [dict create INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123]
dict for {corner_name corner_tag} $timing_corners {
  foreach flavour $vt_flavours {
    dict for {group date} $lib_date {
      set lib $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_${date}.lib
      if {$group ne "SEQ"} { append lib .gz }
      read_liberty -corner $corner_name $lib
    }
  }
  set view $::env(PARTITION_VIEWS)/${partition_cell}_$corner_tag.lib
  if {$corner_tag eq "SS"} { set view $::env(PARTITION_BUDGET_LIB) }
  read_liberty -corner $corner_name -max $view
  read_liberty -corner $corner_name -min $::env(PARTITION_VIEWS)/${partition_cell}_${corner_tag}_hold_budget.lib
}
puts "corners: [dict keys $timing_corners], flavours $vt_flavours, $threads threads"
