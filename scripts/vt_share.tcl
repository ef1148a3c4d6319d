# Threshold-voltage mix and utilization of srio_port

# Targets of the specification
set spec_slvt_share 0.25
set utilization_range {0.50 0.65}

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "cells: [file tail $::env(CHECK_DEF)]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count standard cells by flavour; fill and taps carry no logic and stay out
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set failures 0
if {$cells == 0} {
  puts "FAIL vt/slvt_share         no standard cell found"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set share_ok [expr {$share <= $spec_slvt_share}]
puts [format "%s vt/slvt_share         %.1f%% SLVT (%d of %d cells), target at most %.0f%%" \
  [expr {$share_ok ? "PASS" : "FAIL"}] [expr {100 * $share}] $slvt $cells [expr {100 * $spec_slvt_share}]]
if {!$share_ok} {
  incr failures
}

# Utilization over the L: cells, taps and macros over the area of the outline
set points [[$block getDieAreaPolygon] getPoints]
set area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
  set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
}
set l_area [expr {abs($area) / 2 / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set utilization_ok [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}]
puts [format "%s utilization           %.1f%% over the L (cells %.0f um2, macros %.0f um2, L %.0f um2), range %.0f to %.0f%%" \
  [expr {$utilization_ok ? "PASS" : "FAIL"}] [expr {100 * $utilization}] $cell_area $macro_area $l_area \
  [expr {100 * [lindex $utilization_range 0]}] [expr {100 * [lindex $utilization_range 1]}]]
if {!$utilization_ok} {
  incr failures
}

if {$failures} {
  puts "FAIL cells: $failures targets missed"
  exit 1
}
puts "PASS cells: Vt mix and utilization within target"
