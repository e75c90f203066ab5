# Registers at the middle of their partition pins

# Each register whose output reaches two or more partition pins named in centred_pin_patterns, through buffers
# and inverters alone, goes to the mean position of those pins, with the buffers and inverters that its output
# drives directly. Deeper repeaters stay where the placer put them, to be placed again. The moved cells are left
# FIRM and listed in centred.
set block [ord::get_db_block]
set centred {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue

  # Follow the outputs through buffers and inverters to the partition pins
  set between {}
  set seen {}
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set first_nets $nets
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set load_master [$load_inst getMaster]
      if {[$load_master isBlock]} {
        set name [[$load getMTerm] getName]
        foreach pattern $centred_pin_patterns {
          if {[string match $pattern $name]} {
            lappend pins $load
            break
          }
        }
      } elseif {[regexp {^(BUF|INV)} [$load_master getName]] && $load_inst ni $seen} {
        lappend seen $load_inst
        if {$net in $first_nets} { lappend between $load_inst }
        foreach output [$load_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {[llength $pins] < 2} continue

  # Put the register and the cells between at the pins' mean position
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($x / [llength $pins])}]
  set y [expr {round($y / [llength $pins])}]
  foreach cell [concat [list $inst] $between] {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
    $cell setPlacementStatus FIRM
    lappend centred $cell
  }
}
