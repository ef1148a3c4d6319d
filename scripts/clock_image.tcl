# Picture of the clock trunks of srio_port

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
puts "clock image: [file tail $::env(IMAGE_DEF)]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Branch of a clock pin: the regional gate it lies behind, the ungated root, or the clock port
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "lclk" ? "ungated" : [$bterm getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^u_gate_(\w+)\.u_icg$} [$inst getName] -> gate]} {
      return $gate
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# Sort the flops by branch, and collect the cells and nets of the trunks
set flops {}
set tree_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    dict lappend flops [branch_of [$inst findITerm CLK]] $name
  } elseif {[regexp {^u_gate_\w+\.u_icg$} $name] || [regexp {^lclk_\w+_(root|tap|root_delay\d+)$} $name] ||
            [regexp {_memory_tap$} $name] || [regexp {^u_gate_\w+_u_icg_delay\d+$} $name]} {
    lappend tree_cells $name
  }
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^lclk_\w+_trunk$|_memories$|^lclk_core$} [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
dict for {branch names} $flops {
  puts [format "clock image: %-8s %5d flops" $branch [llength $names]]
}
puts "clock image: [llength $tree_cells] gate, root, tap and delay cells, [llength $trunk_nets] trunk nets"
foreach needed {rx queue asm tx win ungated fclk rclk} {
  if {![dict exists $flops $needed]} {
    puts "FAIL clock image: no flop found behind $needed"
    exit 1
  }
}
if {[llength $tree_cells] < 6 || [llength $trunk_nets] < 6} {
  puts "FAIL clock image: the gates, taps or trunks are missing"
  exit 1
}

# Label places: each branch at its tap, which stands at the centre of its flops
proc place_of {name} {
  global block dbu
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Centre of a group of cells
proc centre_of {names} {
  global block dbu
  set x 0.0
  set y 0.0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr {$x + double([$box xMin]) / $dbu}]
    set y [expr {$y + double([$box yMin]) / $dbu}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Colour the flops of each branch, then the gates, taps and trunks on top of them
proc draw_trunks {} {
  global flops tree_cells trunk_nets
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Highlight group 2 (cyan) stands out on every branch's colour, so it marks the trunks
  set groups {rx 0 queue 1 asm 7 tx 3 win 4 ungated 5 fclk 6 rclk 6}
  dict for {branch names} $flops {
    if {![dict exists $groups $branch]} continue
    foreach name $names {
      gui::highlight_inst $name [dict get $groups $branch]
    }
  }
  foreach name $tree_cells {
    gui::highlight_inst $name 2
  }
  foreach name $trunk_nets {
    gui::highlight_net $name 2
  }

  # Label each lclk branch at its tap, fclk and rclk at the centre of their flops
  set names {rx receive queue queue asm assembler tx transmit win window core ungated}
  dict for {branch text} $names {
    set place [place_of lclk_${branch}_tap]
    if {[llength $place]} {
      gui::add_label {*}$place $text center white 14
    }
  }
  foreach clock {fclk rclk} {
    gui::add_label {*}[centre_of [dict get $flops $clock]] $clock center white 14
  }
  set place [place_of u_gate_rx.u_icg]
  gui::add_label [expr {[lindex $place 0] - 2}] [lindex $place 1] "gate column" "right center" white 14
  gui::add_label {*}$::notch_centre "PCS notch" center white 14

  save_image -width $::image_width $::env(IMAGE_PNG)
  puts "clock image: wrote $::env(IMAGE_PNG)"
}

set notch_centre [list [expr {$notch_width_share * $die_width / 2}] [expr {$notch_height_share * $die_height / 2}]]

# Keep the picture near 900 pixels wide: a wider one draws every cell and grows past 500 KB
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

# Draw from within the viewer, which draws only once it runs
gui::show draw_trunks false
