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
  set name [lindex [split $line " "] 0]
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

# Draw the layout as make image does, with the added cells highlighted
proc draw_eco {} {
  global marked
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/V*" visible false
  foreach name $marked {
    gui::highlight_inst $name 2
  }

  # Label each module's added cells at their centre
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach name $marked {
    # Label a used spare by its group
    if {![regexp {^(u_[^.]+(\.u_[^.]+)?)} $name -> module]} {
      regexp {^([^.]+?_g\d+)_} $name -> module
    }
    lassign [[$block findInst $name] getLocation] x y
    dict lappend groups $module [list $x $y]
  }
  dict for {module places} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set count [llength $places]
    gui::add_label [expr {$sum_x / $count / $dbu + 6}] [expr {$sum_y / $count / $dbu}] \
      "$module ($count)" "left center" white 14
  }
  save_image -width $::image_width $::env(IMAGE_PNG)
  puts "eco image: wrote $::env(IMAGE_PNG)"
}

# Keep the picture near 900 pixels wide
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

# Draw from within the viewer, which draws only once it runs
gui::show draw_eco false
