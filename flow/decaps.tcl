# Decoupling cells of srio_port, placed before detailed routing (plan, "Decoupling")
#
# Decaps go into the free sites of the rows: first beside each driver of a clock net, then along
# the edges of each memory, then where the static drop on VDD is highest. Design cells don't
# move, so the global routes stay valid.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Free spans of each row, from the placed cells
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
array set used {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_height * $dbu)}]} {
    lappend used($y) [list [$box xMin] [$box xMax]]
  }
}

# Free spans of one row, as sorted pairs
proc free_spans {y x0 x1} {
  global used
  set spans {}
  set cursor $x0
  if {[info exists used($y)]} {
    foreach span [lsort -integer -index 0 $used($y)] {
      lassign $span a b
      if {$a > $cursor} {
        lappend spans [list $cursor [expr {min($a, $x1)}]]
      }
      set cursor [expr {max($cursor, $b)}]
      if {$cursor >= $x1} break
    }
  }
  if {$cursor < $x1} {
    lappend spans [list $cursor $x1]
  }
  return $spans
}

# Fill free sites within a window with decaps, widest first, until the width budget is spent
set decap_count 0
set decap_area 0.0
set decap_masters {}
foreach name $decap_cells {
  lappend decap_masters [$db findMaster $name]
}
proc fill_window {x0 y0 x1 y1 budget tag} {
  global rows used decap_masters decap_count decap_area block dbu
  set spent 0
  foreach row $rows {
    lassign $row ry rx0 rx1 orient site
    if {$ry < $y0 || $ry > $y1} continue
    set wx0 [expr {max($x0, $rx0)}]
    set wx1 [expr {min($x1, $rx1)}]
    if {$wx1 <= $wx0} continue
    # snap the window to the row's sites
    set wx0 [expr {$rx0 + (($wx0 - $rx0 + $site - 1) / $site) * $site}]
    foreach span [free_spans $ry $wx0 $wx1] {
      lassign $span a b
      set a [expr {$rx0 + (($a - $rx0 + $site - 1) / $site) * $site}]
      foreach master $decap_masters {
        set width [$master getWidth]
        while {$a + $width <= $b && $spent + $width <= $budget} {
          set inst [odb::dbInst_create $block $master "decap_${tag}_$decap_count"]
          $inst setOrient $orient
          $inst setLocation $a $ry
          $inst setPlacementStatus FIRM
          lappend used($ry) [list $a [expr {$a + $width}]]
          set a [expr {$a + $width}]
          set spent [expr {$spent + $width}]
          incr decap_count
          set decap_area [expr {$decap_area + double($width) * [$master getHeight] / $dbu / $dbu}]
        }
      }
      if {$spent >= $budget} {
        return $spent
      }
    }
  }
  return $spent
}

# 1. Beside each driver of a clock net: the buffers and gates of the trees
set reach [expr {round($decap_clock_reach * $dbu)}]
set clock_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set budget [expr {round($decap_clock_width * $dbu)}]
    fill_window [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] $budget clock
    incr clock_drivers
  }
}
set clock_decaps $decap_count
puts [format "decaps: %d beside %d clock drivers" $clock_decaps $clock_drivers]

# 2. Along the edges of each memory, where its supply pins meet the grid
set reach [expr {round($decap_macro_reach * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  fill_window [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] [expr {round($decap_macro_width * $dbu)}] macro
}
set macro_decaps [expr {$decap_count - $clock_decaps}]
puts [format "decaps: %d along the memories" $macro_decaps]

# 3. Where the static drop is highest: the worst bins of the drop map, each filled in turn
set voltage_file $out/decap_drop.csv
analyze_power_grid -net VDD -corner slow -voltage_file $voltage_file
set bin [expr {round($decap_bin * $dbu)}]
array set bin_drop {}
set file [open $voltage_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst_name pin layer px py volts
  if {![string is double -strict $px] || ![string is double -strict $volts]} continue
  set key "[expr {int($px * $dbu) / $bin}],[expr {int($py * $dbu) / $bin}]"
  if {![info exists bin_drop($key)] || $volts < $bin_drop($key)} {
    set bin_drop($key) $volts
  }
}
close $file
if {![array size bin_drop]} {
  error "decaps: no voltage read from $voltage_file"
}
set bins {}
foreach key [array names bin_drop] {
  lappend bins [list $key $bin_drop($key)]
}
set bins [lsort -real -index 1 $bins]
set logic_budget [expr {round($decap_logic_width * $dbu)}]
set logic_spent 0
foreach entry $bins {
  if {$logic_spent >= $logic_budget} break
  lassign [split [lindex $entry 0] ,] bx by
  set spent [fill_window [expr {$bx * $bin}] [expr {$by * $bin}] [expr {($bx + 1) * $bin}] [expr {($by + 1) * $bin}] \
    [expr {min(round($decap_bin_width * $dbu), $logic_budget - $logic_spent)}] logic]
  set logic_spent [expr {$logic_spent + $spent}]
}
set logic_decaps [expr {$decap_count - $clock_decaps - $macro_decaps}]
puts [format "decaps: %d over the highest drop" $logic_decaps]
puts [format "decaps: %d cells, %.1f um2" $decap_count $decap_area]
