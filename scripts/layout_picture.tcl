# Layout picture

# Read the views and the layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  set tag [string map {VT ""} $flavour]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and signal wires, without the supply grid
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set resolution 0.25
  if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
  save_image -resolution $resolution $::env(PICTURE_PNG)
}

# Write a small picture of the whole die from a window that closes again
gui::show draw_picture false
if {![file exists $::env(PICTURE_PNG)]} { error "picture: $::env(PICTURE_PNG) was not written" }
puts "picture: wrote $::env(PICTURE_PNG)"
