# Picture of the routed srio_port

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and signal wires, without fill, supply nets and the M8 and M9 mesh
proc draw_layout {} {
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
  save_image -resolution 0.2 $::env(IMAGE_PNG)
}

# Save the picture from within the viewer, which draws only once it runs
gui::show draw_layout false
