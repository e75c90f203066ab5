# Top pins

# Sort the ports by edge
# Read data leaves at the spine's east end, and the other functional ports enter at its west end. Each clk scan
# chain starts in its partition, so its two ports go to the end of the spine nearer that partition.
set block [ord::get_db_block]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set east_pins {}
set west_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set east [string match rdat_* $name]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < $core_chains} {
    set partition [$block findInst u_bank[expr {$chain / 2}]]
    set east [expr {([[$partition getBBox] xMin] + [[$partition getBBox] xMax]) / 2 > $die_centre}]
  }
  if {$east} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
puts "pins: [llength $west_pins] on the west edge, [llength $east_pins] on the east edge"

# Hold both groups to the spine band
set band [format "%.3f-%.3f" $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names $west_pins -region left:$band
set_io_pin_constraint -pin_names $east_pins -region right:$band

# Place the pins on the horizontal tracks
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
