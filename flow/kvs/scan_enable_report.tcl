# Scan enable tree report

# Follow scan_en from its port through buffers and inverters to the scan and clock-gate pins
# The count of buffers, the largest fanout of any driver and the pins reached show that the enable
# has a tree of its own and reaches every scan flop. The spare flops have their enable tied low.
proc scan_enable_report {file} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set largest_fanout 0
  set levels 0
  set reached {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          dict incr reached [expr {[$master isBlock] ? "partition" : "[string range [$master getName] 0 3]/[[$iterm getMTerm] getName]"}]
        }
      }
      set largest_fanout [expr {max($largest_fanout, $loads)}]
    }
    set nets $next
    if {[llength $nets]} { incr levels }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set out [open $file w]
  puts $out "buffers $buffers"
  puts $out "levels $levels"
  puts $out "largest_fanout $largest_fanout"
  dict for {pin count} $reached { puts $out "reached $pin $count" }
  puts $out "scan_flops $scan_flops"
  puts $out "# complete"
  close $out
  set se [expr {[dict exists $reached SDFH/SE] ? [dict get $reached SDFH/SE] : 0}]
  puts "scan enable: $buffers buffers in $levels levels, largest fanout $largest_fanout, $se of $scan_flops scan flops reached"
  if {$se != $scan_flops} { error "scan enable: $se of $scan_flops scan flops are on the scan_en tree" }
}
