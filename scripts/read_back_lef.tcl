# Read-back of the abstract and the netlist of srio_port

# Pin sides of the specification, where notch stands for either of its inner edges
set spec_sides {pcs_* notch lclk notch s_axis_* top m_axis_* top fclk top ring_* right rclk right}
set spec_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set spec_supply_layers {M8 M9}

source flow/settings.tcl
set lef_file $::env(READ_BACK_LEF)
set netlist $::env(READ_BACK_NETLIST)
set supply [expr {[info exists ::env(READ_BACK_SUPPLY)] && $::env(READ_BACK_SUPPLY)}]
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures lef_file netlist
  if {$failures} {
    puts "FAIL read-back lef: $failures checks failed on [file tail $lef_file] and [file tail $netlist]"
    exit 1
  }
  puts "PASS read-back lef: [file tail $lef_file] and [file tail $netlist] read as the placer reads them"
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Overlap of two boxes {x0 y0 x1 y1}, zero where they only touch
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

# Read the outline of the final layout from its DEF's header
set def_file $::env(READ_BACK_DEF)
set def [open $def_file]
set def_units 0
set outline {}
while {[gets $def line] >= 0 && [llength $outline] == 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[string match "DIEAREA *" $line]} {
    foreach {x y} [regexp -all -inline -- {-?\d+} $line] {
      lappend outline [list $x $y]
    }
  }
}
close $def
if {$def_units == 0 || [llength $outline] == 0} {
  verdict def/outline 0 "no UNITS or DIEAREA in [file tail $def_file]"
  finish
}

# Read the kit and the block's abstract, as a macro among the kit's. The kit's Liberty puts timing
# groups on some output pins, which the reader reports and skips.
suppress_message STA 1212
puts "read-back: reading the kit's LEF and [file tail $lef_file]"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $lef_file
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  verdict lef/macro 0 "no macro $design in [file tail $lef_file]"
  finish
}

# Scale the outline to the database and find its bounding box and notch
set scale [expr {double($dbu) / $def_units}]
set outline [lmap point $outline {lmap value $point {expr {round($value * $scale)}}}]
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $box x0 y0 x1 y1
set inner {}
foreach point $outline {
  lassign $point x y
  if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
    lappend inner $point
  }
}
set outer {}
foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]] {
  if {$corner ni $outline} {
    lappend outer $corner
  }
}
if {[llength $inner] != 1 || [llength $outer] != 1} {
  verdict def/outline 0 "the DIEAREA $outline is not an L"
  finish
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $outer 0] outer_x outer_y
set notch [list [expr {min($inner_x, $outer_x)}] [expr {min($inner_y, $outer_y)}] \
  [expr {max($inner_x, $outer_x)}] [expr {max($inner_y, $outer_y)}]]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
set l_area [expr {$box_area - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
puts "read-back: the DEF's outline is an L in [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um,\
  notch ([um $notch_x0], [um $notch_y0]) to ([um $notch_x1], [um $notch_y1])"

# Report the macro as a placer sees it
set symmetry [concat [expr {[$master getSymmetryX] ? "X" : ""}] [expr {[$master getSymmetryY] ? "Y" : ""}] \
  [expr {[$master getSymmetryR90] ? "R90" : ""}]]
puts "read-back: macro $design, class [$master getType], size [um [$master getWidth]] x [um [$master getHeight]] um,\
  symmetry [expr {$symmetry eq "" ? "none" : $symmetry}], [llength [$master getMTerms]] pins,\
  [llength [$master getObstructions]] obstruction shapes"
verdict lef/class [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
verdict lef/size [expr {[$master getWidth] == $x1 - $x0 && [$master getHeight] == $y1 - $y0}] \
  "SIZE [um [$master getWidth]] x [um [$master getHeight]] um, DEF die [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"

# Check the obstructions: the signal layers alone, covering the L once and leaving the notch free
set obstructions {}
foreach shape [$master getObstructions] {
  dict lappend obstructions [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
set layers [lsort -dictionary [dict keys $obstructions]]
verdict lef/obstruction_layers [expr {$layers eq $spec_obstruction_layers}] "obstructions on $layers"
set faults {}
dict for {layer boxes} $obstructions {
  set area 0.0
  set in_notch 0.0
  set twice 0.0
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    set shape [lindex $boxes $i]
    set area [expr {$area + [overlap $shape $box]}]
    set in_notch [expr {$in_notch + [overlap $shape $notch]}]
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set twice [expr {$twice + [overlap $shape [lindex $boxes $j]]}]
    }
  }
  set covered [expr {$area - $in_notch - $twice}]
  puts "read-back: obstruction $layer [join [lmap shape $boxes {join [lmap value $shape {um $value}]}] {; }]"
  if {$in_notch > 0 || abs($covered - $l_area) > 1} {
    lappend faults "$layer covers [format %.1f [expr {$covered / $dbu / $dbu}]] um2 of the L, [format %.1f [expr {$in_notch / $dbu / $dbu}]] um2 of the notch"
  }
}
verdict lef/obstruction_l [expr {[llength $faults] == 0 && [dict size $obstructions] > 0}] \
  [expr {[llength $faults] ? [join $faults {, }] : "each layer covers the L, [format %.1f [expr {$l_area / $dbu / $dbu}]] um2, and none of the notch"}]

# Find the side of the outline that each pin shape lies on
proc side {shape} {
  global x0 y0 x1 y1 notch_x0 notch_y0 notch_x1 notch_y1
  lassign $shape left bottom right top
  if {$left == $x0} {
    return left
  } elseif {$right == $x1} {
    return right
  } elseif {$top == $y1} {
    return top
  } elseif {$bottom == $y0} {
    return bottom
  } elseif {($left == $notch_x1 || $right == $notch_x0) && $bottom >= $notch_y0 && $top <= $notch_y1} {
    return notch
  } elseif {($bottom == $notch_y1 || $top == $notch_y0) && $left >= $notch_x0 && $right <= $notch_x1} {
    return notch
  }
  return inside
}

# Check the pins: each signal pin on an edge of the L and on its side, the supplies on M8 and M9
set pin_sides {}
set pin_layers {}
set misplaced {}
set supply_pins {}
set supply_in_notch {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap {layer shape} $shapes {set layer}]]
    dict set supply_pins $name [list [$mterm getSigType] [expr {[llength $shapes] / 2}] $layers]
    foreach {layer shape} $shapes {
      if {[overlap $shape $notch] > 0} {
        lappend supply_in_notch $name
      }
    }
    continue
  }
  regsub {\[\d+\]$} $name {} group
  foreach {layer shape} $shapes {
    set edge [side $shape]
    dict lappend pin_sides "$edge $layer" $group
    if {$edge eq "inside" || [overlap $shape $notch] > 0} {
      lappend misplaced "$name on $layer"
    }
    foreach {pattern spec_side} $spec_sides {
      if {[string match $pattern $name] && $edge ne $spec_side} {
        lappend misplaced "$name on $edge, not $spec_side"
      }
    }
  }
}
dict for {key groups} $pin_sides {
  set counts {}
  foreach group $groups {
    dict incr counts $group
  }
  puts "read-back: pins on $key: [join [lmap {group count} $counts {format "%s %d" $group $count}] {, }]"
}
verdict lef/pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "every signal pin on its edge of the L, PCS pins on the notch's inner edges"}]
set supply_ok [expr {[dict size $supply_pins] == 2 && [llength $supply_in_notch] == 0}]
dict for {name properties} $supply_pins {
  lassign $properties kind count layers
  puts "read-back: supply pin $name, $kind, $count shapes on $layers"
  if {$layers ne $spec_supply_layers} {
    set supply_ok 0
  }
}
set found [join [lmap {name properties} $supply_pins {format "%s on %s" $name [lindex $properties 2]}] {, }]
verdict lef/supply_pins $supply_ok "$found, [expr {[llength $supply_in_notch] ? "in the notch: $supply_in_notch" : "clear of the notch"}],\
  wanted on $spec_supply_layers"

# Link the netlist as the placer does: against the cells' Liberty, or against their LEF alone for
# the netlist with supplies, since the memories' Liberty has no supply pins
if {$supply} {
  suppress_message ORD 2011
} else {
  foreach file [concat $slow_libs $macro_libs] {
    read_liberty $file
  }
}
puts "read-back: linking [file tail $netlist]"
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Compare the netlist's ports with the macro's pins
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set pins [lsort [lmap mterm [$master getMTerms] {
  if {!$supply && [$mterm getSigType] in {POWER GROUND}} continue
  $mterm getName
}]]
set missing {}
foreach port $ports {
  if {$port ni $pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}
set ports_ok [expr {[llength $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0}]
verdict netlist/ports $ports_ok [expr {$ports_ok ? "[llength $ports] ports, each a pin of the macro" : \
  "[llength $ports] ports, [llength $pins] pins, without a pin: [lrange $missing 0 5], without a port: [lrange $extra 0 5]"}]

# Count the instances, the memories among them, and any without a master
set instances 0
set unlinked 0
set memories {}
set supply_iterms 0
set loose_supplies 0
foreach inst [$block getInsts] {
  incr instances
  set inst_master [$inst getMaster]
  if {$inst_master eq "NULL"} {
    incr unlinked
    continue
  }
  if {[$inst_master isBlock]} {
    dict incr memories [$inst_master getName]
  }
  if {$supply} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      incr supply_iterms
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS}} {
        incr loose_supplies
      }
    }
  }
}
verdict netlist/link [expr {$instances > 0 && $unlinked == 0 && [dict size $memories] > 0}] \
  "$instances instances linked, memories [join [lmap {name count} $memories {format "%d %s" $count $name}] {, }]"
if {$supply} {
  verdict netlist/supplies [expr {$supply_iterms > 0 && $loose_supplies == 0}] \
    "$supply_iterms supply pins of instances, $loose_supplies of them off VDD and VSS"
}

finish
