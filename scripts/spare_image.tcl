# Picture of the layout with spares and decaps

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
puts "spare image: [file tail $::env(IMAGE_DEF)]"

# Find the spare cells and the decaps
set block [ord::get_db_block]
set spares {}
set decaps {}
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    lappend spares [$inst getName]
  } elseif {[string match DECAP* [[$inst getMaster] getName]]} {
    lappend decaps [$inst getName]
  }
}
if {![llength $spares] || ![llength $decaps]} {
  puts "FAIL spare image: [llength $spares] spare cells and [llength $decaps] decaps, none may be missing"
  exit 1
}
puts "spare image: [llength $spares] spare cells and [llength $decaps] decaps marked"

# Draw the cells alone, decaps in red and spares in cyan
proc draw_marked {} {
  global spares decaps
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach name $decaps {
    gui::highlight_inst $name 4
  }
  foreach name $spares {
    gui::highlight_inst $name 2
  }
  gui::add_label 2 -8 "spare cells (cyan): [llength $spares]    decaps (red): [llength $decaps]" \
    "left center" white 14
  save_image -width $::image_width $::env(IMAGE_PNG)
  puts "spare image: wrote $::env(IMAGE_PNG)"
}

set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

# Draw from within the viewer, which draws only once it runs
gui::show draw_marked false
