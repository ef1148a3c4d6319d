# Hand-off views of srio_port

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads
set out $::env(LAYOUT_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [concat $slow_libs $macro_libs] {
  read_liberty $file
}
read_db $out/final.odb
source $platform_dir/setRC.tcl

# Write the constraints of one mode as read on the final layout: port budgets against the mean clock
# arrival become reference pins, and the crossing groups become lists of flops, so the file sources nothing
if {$view ne "layout"} {
  read_spef $views/$design.slow.spef
  set ::clock_tree_built 1
  read_sdc constraints/$design.$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/$design.$view.sdc
  puts "views: wrote $views/$design.$view.sdc"
  exit
}

# Write the netlist with and without supply connections, leaving out fill and tap cells, which hold no
# devices, and the decaps from the netlist without supply, where they would be cells without pins
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/$design.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $views/$design.pwr.v
puts "views: wrote $views/$design.v and $views/$design.pwr.v"

# Extract once and write the parasitics for each corner. The platform has one set of extraction
# rules, so the three files hold the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $views/$design.$corner.spef
}
puts "views: wrote the parasitics of each corner"

# Abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]

# Find the notch from the outline: its inner corner is the one vertex inside the bounding box,
# its outer corner the one corner of the box that the outline leaves out
set outline [[$block getDieAreaPolygon] getPoints]
set inner {}
set outer {}
foreach point $outline {
  lassign $point x y
  if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
    lappend inner $point
  }
}
foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]] {
  if {$corner ni $outline} {
    lappend outer $corner
  }
}
if {[llength $outline] != 6 || [llength $inner] != 1 || [llength $outer] != 1} {
  error "views: the outline $outline is not an L"
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $outer 0] outer_x outer_y
set notch [list [expr {min($inner_x, $outer_x)}] [expr {min($inner_y, $outer_y)}] \
  [expr {max($inner_x, $outer_x)}] [expr {max($inner_y, $outer_y)}]]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

# Split the L into the full-height arm beside the notch and the part above or below it
set arms {}
if {$notch_x0 == $x0} {
  lappend arms [list $notch_x1 $y0 $x1 $y1]
} else {
  lappend arms [list $x0 $y0 $notch_x0 $y1]
}
if {$notch_y0 == $y0} {
  lappend arms [list $notch_x0 $notch_y1 $notch_x1 $y1]
} else {
  lappend arms [list $notch_x0 $y0 $notch_x1 $notch_y0]
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc lef_rect {box} {
  lassign $box left bottom right top
  return "        RECT [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
}

# Clip a box to the L: whole where it stays clear of the notch, else in one piece for each arm
proc clip_to_arms {box} {
  global arms x0 y0 x1 y1 notch_x0 notch_y0 notch_x1 notch_y1
  lassign $box left bottom right top
  set left [expr {max($left, $x0)}]
  set bottom [expr {max($bottom, $y0)}]
  set right [expr {min($right, $x1)}]
  set top [expr {min($top, $y1)}]
  if {$right <= $notch_x0 || $left >= $notch_x1 || $top <= $notch_y0 || $bottom >= $notch_y1} {
    return [list [list $left $bottom $right $top]]
  }
  set pieces {}
  foreach arm $arms {
    lassign $arm arm_x0 arm_y0 arm_x1 arm_y1
    set piece [list [expr {max($left, $arm_x0)}] [expr {max($bottom, $arm_y0)}] \
      [expr {min($right, $arm_x1)}] [expr {min($top, $arm_y1)}]]
    if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
      lappend pieces $piece
    }
  }
  return $pieces
}

set lef [open $views/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [expr {$x1 - $x0}]] BY [microns [expr {$y1 - $y0}]] ;"
puts $lef "  SYMMETRY X Y ;"

# Write the signal pins as placed. The PCS pins lie just inside the notch's edges, because the
# router kept the notch as an obstruction. Each is drawn out to the edge, so that a wire from the
# notch meets it, and the read-back of the GDS checks that no other metal lies beside these runs.
set reach [expr {round($pin_length * $dbu)}]
set extended 0
set widest_gap 0
set signal_pins 0
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set left [$box xMin]
      set bottom [$box yMin]
      set right [$box xMax]
      set top [$box yMax]
      set beside_x [expr {$left >= $notch_x0 && $right <= $notch_x1}]
      set beside_y [expr {$bottom >= $notch_y0 && $top <= $notch_y1}]
      set gap 0
      if {$left > $x0 && $right < $x1 && $bottom > $y0 && $top < $y1} {
        if {$beside_x && $bottom > $notch_y1 && $bottom - $notch_y1 < $reach} {
          set gap [expr {$bottom - $notch_y1}]
          set bottom $notch_y1
        } elseif {$beside_x && $top < $notch_y0 && $notch_y0 - $top < $reach} {
          set gap [expr {$notch_y0 - $top}]
          set top $notch_y0
        } elseif {$beside_y && $left > $notch_x1 && $left - $notch_x1 < $reach} {
          set gap [expr {$left - $notch_x1}]
          set left $notch_x1
        } elseif {$beside_y && $right < $notch_x0 && $notch_x0 - $right < $reach} {
          set gap [expr {$notch_x0 - $right}]
          set right $notch_x0
        } else {
          error "views: pin $name on $layer does not reach the outline"
        }
      }
      if {$gap > 0} {
        incr extended
        set widest_gap [expr {max($widest_gap, $gap)}]
      }
      lappend shapes $layer [list $left $bottom $right $top]
    }
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT"
  foreach {layer box} $shapes {
    puts $lef "      LAYER $layer ;"
    puts $lef [lef_rect $box]
  }
  puts $lef "    END"
  puts $lef "  END $name"
  incr signal_pins
}

# Write the supply pins as the straps of M8 and M9, clipped to the L
set supply_layers {M8 M9}
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [$net getSigType] ;"
  puts $lef "    PORT"
  foreach layer $supply_layers {
    puts $lef "      LAYER $layer ;"
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        foreach piece [clip_to_arms [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]] {
          puts $lef [lef_rect $piece]
          incr supply_shapes
        }
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
}

# Block the signal layers over the L, leaving the notch free on every layer
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
puts $lef "  OBS"
foreach layer $obstruction_layers {
  puts $lef "    LAYER $layer ;"
  foreach arm $arms {
    puts $lef [lef_rect $arm]
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: wrote $views/$design.lef with $signal_pins signal pins ($extended drawn out to the notch's edges),\
  $supply_shapes supply strap shapes on $supply_layers, obstructions on $obstruction_layers"

# Notes for the integration
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
set memories [lsort -unique $memories]
set size "[microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um"
set notch_text "([microns $notch_x0], [microns $notch_y0]) to ([microns $notch_x1], [microns $notch_y1]) um"
set readme [open $views/README.txt w]
puts $readme "$design hand-off views\n"
foreach {name text} [list \
  $design.gds "layout, with a cell for each memory drawn from its abstract" \
  $design.lef "abstract" \
  $design.v "netlist" \
  $design.pwr.v "netlist with supply connections" \
  "$design.{slow,typical,fast}.lib" "timing model of the ports in functional mode, one for each corner" \
  "$design.{slow,typical,fast}.spef" "parasitics of the routed layout, one file for each corner" \
  "$design.{func,shift}.sdc" "constraints of each mode, resolved on the final layout"] {
  puts $readme [format "  %-36s %s" $name $text]
}
puts $readme "
Outline. The block is an L in a bounding box of $size. The notch, from
$notch_text, holds the PCS. The kit's technology LEF has no OVERLAP layer,
so the LEF gives the bounding box as SIZE. The obstructions on [join $obstruction_layers {, }] cover
the L, and the notch carries no obstruction or pin shape on any layer. A placer that takes the
block as its SIZE rectangle must be allowed to place the PCS in the notch, and nothing else.

Pins. The PCS pins lie on the notch's inner edges. In the layout $extended of them lie up to
[microns $widest_gap] um inside the edge. The LEF draws each of them out to the edge, over a run that
holds no other metal, so that a wire from the PCS needs to reach the edge only. VDD and VSS are
pins on the straps of [join $supply_layers { and }], which carry the supply alone and have no obstructions.

Memories. The kit's memories ([join $memories {, }]) have no layout. The GDS holds a
cell for each of them, drawn from its LEF abstract: pins on the pin datatype (251) with their labels
(2), obstructions on the blockage datatype (4) and the outline on BOUNDARY (100/0). These cells
must be replaced by the layout of real memories before the chip's GDS is complete.

Parasitics. The kit has one set of extraction rules, so the three SPEF files hold the same extraction.

Constraints. Each mode's file holds its constraints as the timer read them on the routed layout:
the port budgets refer to the flop whose clock arrival is nearest the mean, and the crossing
exceptions list their flops. The files source nothing. Shift mode holds SE at 1 on the pins of the
clocked scan flops, not on scan_en. With its SE pin held at 1 the kit's clock gate (ICGx5) keeps
only falling arcs from CLK to GCLK, so a constant on the port would pass no rising edge through the
regional gates and leave the flops behind them untimed. scan_en is instead timed as a scan input
against each clock, into the clock gates' SE pins and the memories' enables. The spare flops
(spare_*) keep their SE pins tied low. Their clock pins are tied low too, so a timer reports them
as unclocked registers in both modes.

Timing models. Each corner's model is written in a session of its own, from the functional
constraints without their driving cells. The memories have a typical view only, which every
corner uses."
close $readme
puts "views: wrote $views/README.txt"
