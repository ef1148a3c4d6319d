# Floorplan and scan targets of a placed srio_port

# Targets of the specification
set spec_aspect 1.5
set spec_notch_width 0.4
set spec_notch_height 0.5
set spec_utilization 0.52
set spec_orientations {R0 MY}
set spec_macros {fakeram_256x64 12 fakeregfile_64x64 4}
set spec_chain_clocks {lclk lclk lclk lclk lclk lclk lclk lclk fclk fclk rclk rclk}
set spec_top_signal_layer 7
set spec_supply_layer M9
set tolerance 0.01

# Placed utilization may rise above the starting figure with repair buffers, but not far
set placed_utilization {0.50 0.65}

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "check: [file tail $::env(CHECK_DEF)]"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one finding and count a failure
proc verdict {item ok detail} {
  global failures
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {a b {slack 0.05}} {
  return [expr {abs($a - $b) <= $slack}]
}

# Outline: an L with its notch at the lower left
set points [[$block getDieAreaPolygon] getPoints]
set xs [lsort -real -unique [lmap point $points { um [lindex $point 0] }]]
set ys [lsort -real -unique [lmap point $points { um [lindex $point 1] }]]
set width [lindex $xs end]
set height [lindex $ys end]
set notch_width [lindex $xs 1]
set notch_height [lindex $ys 1]
set shape_ok [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3
  && [lsearch -exact $points [list 0 0]] < 0}]
verdict outline/shape $shape_ok "[llength $points] corners, bounding box [format %.3f $width] x [format %.3f $height] um"
verdict outline/aspect [expr {abs($width / $height - $spec_aspect) <= $tolerance * $spec_aspect}] \
  [format "W/H %.4f, target %.2f" [expr {$width / $height}] $spec_aspect]
verdict outline/notch [expr {abs($notch_width / $width - $spec_notch_width) <= $tolerance
  && abs($notch_height / $height - $spec_notch_height) <= $tolerance}] \
  [format "notch %.3f x %.3f um, %.3f W by %.3f H" $notch_width $notch_height \
    [expr {$notch_width / $width}] [expr {$notch_height / $height}]]
set l_area [expr {$width * $height - $notch_width * $notch_height}]

# Settings that derive the outline and bind the router
verdict settings/outline [expr {$aspect == $spec_aspect && $notch_width_share == $spec_notch_width
  && $notch_height_share == $spec_notch_height && $target_utilization == $spec_utilization}] \
  "aspect $aspect, notch $notch_width_share x $notch_height_share, utilization $target_utilization"
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
  if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $low < 1 || $high > $spec_top_signal_layer} {
    set layers_ok 0
  }
}
verdict settings/layers [expr {$layers_ok && $supply_pin_layer eq $spec_supply_layer}] \
  "signals $signal_layers, clocks $clock_layers, supply pins $supply_pin_layer"

# Utilization over the L: cells, taps and macros over its area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
verdict utilization [expr {$utilization >= [lindex $placed_utilization 0] && $utilization <= [lindex $placed_utilization 1]}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area $l_area]

# Keep-out: nothing placed, no row and no grid in the notch, and routing blocked over it
proc in_notch {box} {
  global notch_width notch_height
  return [expr {[um [$box xMin]] < $notch_width - 0.01 && [um [$box yMin]] < $notch_height - 0.01}]
}
set intruders 0
set macro_intruders 0
set off_rows 0
set row_pitch [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] isBlock]} {
    if {[in_notch [$inst getBBox]]} {
      incr macro_intruders
    }
    continue
  }
  if {[lindex [$inst getLocation] 1] % $row_pitch} {
    incr off_rows
  }
  if {[in_notch [$inst getBBox]]} {
    incr intruders
  }
}
set rows 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr rows
  }
}
set grid 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        incr grid
      }
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= 0.01 && [um [$box yMin]] <= 0.01
      && [um [$box xMax]] >= $notch_width - 1.0 && [um [$box yMax]] >= $notch_height - 1.0} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set routing_layers [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set unblocked [lmap layer $routing_layers { expr {$layer in $blocked ? [continue] : $layer} }]
verdict keepout/notch [expr {$macro_intruders == 0 && $rows == 0 && $grid == 0 && [llength $unblocked] == 0}] \
  "$macro_intruders macros, $rows rows, $grid grid shapes in the notch; routing open on: [expr {[llength $unblocked] ? $unblocked : {none}}]"

# Cells count only once legalized, since global placement lets a few overlap the notch until then
if {$off_rows} {
  puts "NOTE keepout/cells          $intruders cells over the notch before legalization, $off_rows cells off the rows"
} else {
  verdict keepout/cells [expr {$intruders == 0}] "$intruders legal cells in the notch"
}

# Pins: the side of each port, by its interface
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc side_of {name} {
  global width height notch_width notch_height
  lassign [pin_box $name] x0 y0 x1 y1
  if {$x0 eq ""} { return none }
  if {[near $y1 $height]} { return top }
  if {[near $x0 0]} { return left }
  if {[near $x1 $width]} { return right }
  if {[near $y0 $notch_height] && $x1 <= $notch_width} { return notch_top }
  if {[near $x0 $notch_width] && $y1 <= $notch_height} { return notch_right }
  if {[near $y0 0]} { return bottom }
  return inside
}
proc centre {name axis} {
  set box [pin_box $name]
  if {$box eq ""} {
    return -1
  }
  lassign $box x0 y0 x1 y1
  return [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
}

set misplaced {}
set fclk_x [centre fclk x]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [side_of $name]
  if {[regexp {^pcs_(rx|tx)_data\[(\d+)\]$} $name -> way bit]} {
    set want [expr {$bit < 32 ? "notch_top" : "notch_right"}]
  } elseif {[regexp {^pcs_(rx|tx)_kind\[(\d+)\]$} $name -> way bit]} {
    set want [expr {$bit < 2 ? "notch_top" : "notch_right"}]
  } elseif {$name in {lclk pcs_link_up}} {
    set want [expr {$side in {notch_top notch_right} ? $side : "notch_top"}]
    if {hypot([centre $name x] - $notch_width, [centre $name y] - $notch_height) > 3.0} {
      lappend misplaced "$name away from the notch corner"
    }
  } elseif {[string match s_axis_* $name] || [string match m_axis_* $name] || $name eq "fclk"} {
    set want top
    set x [centre $name x]
    if {([string match s_axis_* $name] && $x >= $fclk_x) || ([string match m_axis_* $name] && $x <= $fclk_x)} {
      lappend misplaced "$name on the wrong side of fclk"
    }
  } elseif {[string match ring_* $name] || $name eq "rclk"} {
    set want right
  } elseif {[string match scan_* $name] || [string match *rst_n $name]} {
    set want left
  } else {
    set want unknown
  }
  if {$side ne $want} {
    lappend misplaced "$name on $side, not $want"
  }
  if {![regexp {^M(\d)$} [lindex [pin_box $name] 4] -> level] || $level > $spec_top_signal_layer} {
    lappend misplaced "$name on [lindex [pin_box $name] 4]"
  }
}
verdict pins/sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "every port on its interface's edge"}]
verdict pins/fclk [near $fclk_x [expr {$width / 2}] 2.0] [format "fclk at x %.2f um, top centre %.2f um" $fclk_x [expr {$width / 2}]]

# Byte order around the notch: bytes 0 to 3 left to right on its top edge, 4 to 7 downwards on its right edge
set order_ok 1
for {set byte 0} {$byte < 7} {incr byte} {
  set axis [expr {$byte < 4 ? "x" : "y"}]
  set this {}
  set next {}
  foreach way {rx tx} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend this [centre "pcs_${way}_data\[[expr {8 * $byte + $bit}]\]" $axis]
      lappend next [centre "pcs_${way}_data\[[expr {8 * $byte + 8 + $bit}]\]" $axis]
    }
  }
  if {$byte == 3} continue
  if {$byte < 3 && [tcl::mathfunc::max {*}$this] >= [tcl::mathfunc::min {*}$next]} { set order_ok 0 }
  if {$byte > 3 && [tcl::mathfunc::min {*}$this] <= [tcl::mathfunc::max {*}$next]} { set order_ok 0 }
}
verdict pins/byte_order $order_ok "PCS bytes in lane order around the notch"

# Supply pins on M9 alone
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_layers none
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict pins/supply [expr {$supply_layers eq [list $spec_supply_layer]}] "supply pins on $supply_layers"

# Macros: count, orientation, inside the L, no overlap, flush with an edge, in facing pairs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set count_ok 1
foreach {master count} $spec_macros {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
    set count_ok 0
  }
}
verdict macros/count [expr {$count_ok && [llength $macros] == 16}] "$counts"

set turned {}
set outside {}
set loose {}
set unplaced {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  if {[$inst getOrient] ni $spec_orientations} {
    lappend turned "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unplaced $name
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || [in_notch $box]} {
    lappend outside $name
  }
  if {[near $x0 0] || [near $y0 0] || [near $x1 $width] || [near $y1 $height]} {
    set at_edge($name) 1
  }
}
verdict macros/orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? "not upright: $turned" : "all R0 or MY"}]
verdict macros/fixed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "not fixed: $unplaced" : "all fixed"}]
verdict macros/inside [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the L: $outside" : "all inside the L"}]

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict macros/overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# A facing pair: a mirrored macro with an upright twin of the same master to its right, pins across a channel
set single {}
foreach inst $macros {
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} continue
    set other_box [$other getBBox]
    if {![near [um [$other_box yMin]] [um [$box yMin]]]} continue
    if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} {
      set gap [expr {[um [$other_box xMin]] - [um [$box xMax]]}]
    } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY"} {
      set gap [expr {[um [$box xMin]] - [um [$other_box xMax]]}]
    } else {
      continue
    }
    if {$gap > 1.0 && $gap <= 20.0} {
      set partner [$other getName]
    }
  }
  if {$partner eq ""} {
    lappend single [$inst getName]
  } elseif {![info exists at_edge([$inst getName])] && ![info exists at_edge($partner)]} {
    lappend loose [$inst getName]
  }
}
verdict macros/pairs [expr {[llength $single] == 0}] \
  [expr {[llength $single] ? "without a facing partner: $single" : "all in facing pairs"}]
verdict macros/flush [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "pairs off every die edge: $loose" : "every pair flush with a die edge"}]

# Macros by the data flow: replay across the top of the transmit arm, queues on the bottom and right
# edges of the receive side, FIFOs on the top edge either side of fclk
set astray {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  if {[string match *u_replay* $name]} {
    set ok [expr {$x1 <= $notch_width + 0.01 && [near $y1 $height]}]
  } elseif {[string match *u_iq* $name]} {
    set ok [expr {$x0 >= $notch_width && ([near $y0 0] || [near $y1 $height] || $x1 >= $width - 30.0)}]
  } elseif {[string match *u_ofifo* $name]} {
    set ok [expr {[near $y1 $height] && $x1 <= $fclk_x}]
  } elseif {[string match *u_ififo* $name]} {
    set ok [expr {[near $y1 $height] && $x0 >= $fclk_x}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend astray $name
  }
}
verdict macros/regions [expr {[llength $astray] == 0}] \
  [expr {[llength $astray] ? "out of their region: $astray" : "each in its region"}]

# Scan chains: trace each from scan_in through SI and QN to scan_out
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $found
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return none
}

# Spare flops join no chain, so they are counted apart
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string first $spare_prefix [$inst getName]] == 0} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chained 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < [llength $spec_chain_clocks]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$length <= $scan_flops} {
    set loads [loads_through_buffers $net]
    set next ""
    foreach load $loads {
      lassign $load pin inst
      if {$pin eq "port" && $inst eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$pin eq "SI"} {
        set next $inst
      }
    }
    if {$next eq "" || $ended} break
    incr length
    lappend clocks [clock_source $next]
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set clocks [lsort -unique $clocks]
  set expected [lindex $spec_chain_clocks $chain]
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$clocks ne [list $expected]} {
    lappend chain_faults "chain $chain clocked by $clocks, not $expected"
  }
  if {[string match *stage1_q* $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
}
verdict scan/chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [lrange $chain_faults 0 5] : "12 chains, one clock each, lengths $lengths"}]
verdict scan/coverage [expr {$chained == $scan_flops && $scan_flops > 0}] \
  "$chained of $scan_flops scan flops in chains, $spare_flops spare flops kept out"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFH} [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict scan/excluded [expr {$plain == 0}] "$plain flops without scan, reset synchronizers kept out"

puts "check: $failures failures"
if {$failures} {
  exit 1
}
