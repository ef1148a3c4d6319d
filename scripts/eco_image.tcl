# Picture of the ECO layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
puts "eco image: [file tail $::env(IMAGE_DEF)]"

# Read the cells that the ECO added
set block [ord::get_db_block]
set marked {}
set file [open $::env(IMAGE_MARK)]
foreach line [split [read $file] \n] {
  set name [lindex $line 0]
  if {$name eq ""} continue
  if {[$block findInst $name] eq "NULL"} {
    puts "FAIL eco image: added cell $name is not in the layout"
    exit 1
  }
  lappend marked $name
}
close $file
if {![llength $marked]} {
  puts "FAIL eco image: no added cell to mark"
  exit 1
}
puts "eco image: [llength $marked] added cells marked"

# Draw the cells and macros dimmed, the added cells highlighted, without wires and fill
proc draw_eco {} {
  global marked
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach name $marked {
    gui::highlight_inst $name 0
  }
  save_image -width $::image_width $::env(IMAGE_PNG)
  puts "eco image: wrote $::env(IMAGE_PNG)"
}

# Keep the picture near 900 pixels wide
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

# Draw from within the viewer, which draws only once it runs
gui::show draw_eco false
