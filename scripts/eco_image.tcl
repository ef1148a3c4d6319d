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
set labels [dict create]
set file [open $::env(IMAGE_MARK)]
foreach line [split [read $file] \n] {
  set name [lindex [split $line " "] 0]
  if {$name eq ""} continue
  # a used spare's line names its patch gate fourth: r7_N_* is finding R7-N, id_* the ID change
  set gate [lindex [split $line " "] 3]
  if {[regexp {^r(\d+)_(\d+)_} $gate -> table row]} {
    dict set labels $name "R$table-$row"
  } elseif {[string match id_* $gate]} {
    dict set labels $name ID
  }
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
  global marked labels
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
  if {[info exists ::env(IMAGE_ZOOM)] && $::env(IMAGE_ZOOM)} {
    # close up: cells only, so that the marked ones show
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
  }
  foreach name $marked {
    gui::highlight_inst $name 4
  }

  # Label each module's added cells at their centre
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach name $marked {
    # Label a used spare by its finding, or else its group
    if {[dict exists $labels $name]} {
      set module [dict get $labels $name]
    } elseif {![regexp {^(u_[^.]+(\.u_[^.]+)?)} $name -> module]} {
      regexp {^([^.]+?_g\d+)_} $name -> module
    }
    lassign [[$block findInst $name] getLocation] x y
    dict lappend groups $module [list $x $y]
    if {[info exists ::env(IMAGE_ZOOM)] && $::env(IMAGE_ZOOM)} {
      gui::add_label [expr {$x / $dbu}] [expr {$y / $dbu}] "o" "center" yellow 14
    }
  }
  # labels at their cells' centre, moved apart where two would overlap
  set zoom [expr {[info exists ::env(IMAGE_ZOOM)] && $::env(IMAGE_ZOOM)}]
  set step [expr {$zoom ? 2.5 : 8.0}]
  set placed {}
  set box {}
  dict for {module places} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      lassign $place x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {![llength $box]} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    }
    set count [llength $places]
    set label_x [expr {$sum_x / $count / $dbu + ($zoom ? 2 : 6)}]
    set label_y [expr {$sum_y / $count / $dbu}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other $placed {
        lassign $other other_x other_y
        if {abs($other_y - $label_y) < $step && abs($other_x - $label_x) < 6 * $step} {
          set label_y [expr {$other_y - $step}]
          set moved 1
        }
      }
    }
    lappend placed [list $label_x $label_y]
    gui::add_label $label_x $label_y "$module ($count)" "left center" white [expr {$zoom ? 16 : 14}]
  }
  if {$zoom} {
    # the area of the marked cells with a margin of 12 um
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 / $dbu - 12}] [expr {$y0 / $dbu - 12}] [expr {$x1 / $dbu + 24}] [expr {$y1 / $dbu + 12}]]
    save_image -area $area -width $::image_width $::env(IMAGE_PNG)
  } else {
    save_image -width $::image_width $::env(IMAGE_PNG)
  }
  puts "eco image: wrote $::env(IMAGE_PNG)"
}

# Keep the picture near 900 pixels wide
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

# Draw from within the viewer, which draws only once it runs
gui::show draw_eco false
