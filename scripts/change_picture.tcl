# Metal-only change picture

# Read the views and the layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  set tag [string map {VT ""} $flavour]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

proc read_names {path column} {
  set names {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend names [lindex [split $line \t] $column]
  }
  close $handle
  return $names
}

# Highlight the changed nets, the spares that the change uses, the gates it turned into spares and the free spares
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M8 M9 V7 V8} { gui::set_display_controls "Layers/$layer" visible false }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Shape Types/*" visible true
  set block [ord::get_db_block]
  set used [read_names $::env(USED_SPARES) 0]
  set turned [lrange [read_names $::env(NEW_SPARES) 0] 1 end]
  set nets 0
  foreach name [lrange [read_names $::env(CHANGED_NETS) 0] 1 end] {
    if {[$block findNet $name] eq "NULL"} continue
    gui::highlight_net $name 0
    incr nets
  }
  foreach name $used { gui::highlight_inst $name 1 }
  foreach name $turned { gui::highlight_inst $name 3 }
  set free 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_[0-9]+_[0-9]+$} $name] && [lsearch -exact $used $name] < 0} {
      gui::highlight_inst $name 2
      incr free
    }
  }
  puts "picture: $nets changed nets, [llength $used] spares used, [llength $turned] gates turned spare, $free free spares"
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}

# Write the picture from a window that closes again
gui::show draw_picture false
if {![file exists $::env(PICTURE_PNG)]} { error "picture: $::env(PICTURE_PNG) was not written" }
puts "picture: wrote $::env(PICTURE_PNG)"
