# Spare cells of srio_port, created after global placement (plan, "Spare cells")
#
# A group is a cluster of gates and flops with every input on a tie-low cell and every output
# unloaded. Groups stand on a grid over every placement region, on a finer grid over the control
# units, and then wherever a design cell is still farther than its distance from a group.
# Groups are don't-touch, so repair, the clock tree and routing leave them; their tie nets
# too. They join no scan chain, since they are made after the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Placement regions: the rows, cut around the macros and their halos
set row_boxes {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
}
set row_height_dbu [expr {round($row_height * $dbu)}]

# Point on a row, at least a group's half width from the row's ends, or none
proc spare_row_point {x y} {
  global row_boxes spare_half_width
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1 orient
    if {$y >= $y0 && $y < $y1 && $x >= $x0 + $spare_half_width && $x <= $x1 - $spare_half_width} {
      return [list $x $y0 $orient]
    }
  }
  return {}
}

# Cell area placed around a point, from the bins of the design cells
proc spare_crowding {x y} {
  global crowding crowding_bin
  set ix [expr {$x / $crowding_bin}]
  set iy [expr {$y / $crowding_bin}]
  set area 0.0
  for {set i [expr {$ix - 1}]} {$i <= $ix + 1} {incr i} {
    for {set j [expr {$iy - 1}]} {$j <= $iy + 1} {incr j} {
      if {[info exists crowding($i,$j)]} {
        set area [expr {$area + $crowding($i,$j)}]
      }
    }
  }
  return $area
}

# Row point near a point: the least crowded one within spare_shift um, else the nearest within a
# larger search, stepping by rows and sites
proc spare_snap {x y {shift 1}} {
  global row_height_dbu dbu spare_shift
  set reach [expr {$shift ? round($spare_shift * $dbu) : 0}]
  set best {}
  set best_area 0
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $row_height_dbu} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx [expr {round(1.08 * $dbu)}]} {
      set point [spare_row_point [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$point eq ""} continue
      set area [spare_crowding {*}[lrange $point 0 1]]
      if {$best eq "" || $area < $best_area} {
        set best $point
        set best_area $area
      }
    }
  }
  if {$best ne ""} {
    return $best
  }
  set step [expr {round(0.54 * $dbu)}]
  for {set r 0} {$r <= 12} {incr r} {
    foreach dy [list 0 [expr {$r * $row_height_dbu}] [expr {-$r * $row_height_dbu}]] {
      foreach dx [list 0 [expr {$r * $step}] [expr {-$r * $step}]] {
        set point [spare_row_point [expr {$x + $dx}] [expr {$y + $dy}]]
        if {$point ne ""} {
          return $point
        }
      }
    }
  }
  return {}
}

# Width of a group's cells when they stand in two rows
set spare_width 0
foreach entry $spare_group {
  lassign $entry master count
  set spare_width [expr {$spare_width + $count * [[$db findMaster $master] getWidth]}]
}
set spare_tie_count 0
set inputs 0
foreach entry $spare_group {
  lassign $entry master count
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
}
set spare_tie_count [expr {($inputs + $spare_inputs_per_tie - 1) / $spare_inputs_per_tie}]
set tie_master [$db findMaster [lindex $tie_low 0]]
set spare_half_width [expr {($spare_width + $spare_tie_count * [$tie_master getWidth]) / 4 + 2 * $site_width}]

# Make a group at a row point: its cells in two rows from the point, each input on a tie-low
# cell that feeds at most spare_inputs_per_tie inputs
set spare_groups {}
proc spare_make_group {point} {
  global block db spare_group spare_groups spare_prefix tie_low spare_inputs_per_tie spare_half_width \
    row_height_dbu row_boxes
  lassign $point x y orient
  set index [llength $spare_groups]
  set name [format "%sg%03d" $spare_prefix $index]
  # cells in order, ties first, filling the row from the left edge of the group
  set cells {}
  foreach entry $spare_group {
    lassign $entry master count
    for {set k 0} {$k < $count} {incr k} {
      set kind [string tolower [lindex [split $master _] 0]]
      lappend cells [list $master "${name}_${kind}_$k"]
    }
  }
  set made {}
  foreach cell $cells {
    lassign $cell master inst_name
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    lappend made $inst
  }
  # tie cells, and the inputs they feed
  set inputs {}
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_inputs_per_tie} {
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] "${name}_tielo_$tie_index"]
    set net [odb::dbNet_create $block "${name}_tielo_net_$tie_index"]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_inputs_per_tie - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend made $tie
    incr tie_index
  }
  # two rows: the lower from the point, the upper above it
  set left [expr {$x - $spare_half_width + 0}]
  set widths 0
  foreach inst $made {
    set widths [expr {$widths + [[$inst getMaster] getWidth]}]
  }
  set cursor $left
  set row_y $y
  set placed 0
  foreach inst $made {
    if {$placed >= $widths / 2 && $row_y == $y} {
      set row_y [expr {$y + $row_height_dbu}]
      set cursor $left
    }
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set width [[$inst getMaster] getWidth]
    set cursor [expr {$cursor + $width}]
    set placed [expr {$placed + $width}]
  }
  lappend spare_groups [list $name $x $y]
  return $name
}

# Centres of the design cells by control unit
proc spare_unit_of {name} {
  global spare_units
  foreach {unit prefix} $spare_units {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  return other
}
set design_cells {}
set crowding_bin [expr {round(2.0 * $dbu)}]
array unset crowding
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match TAPCELL* [$master getName]] || [string first $spare_prefix [$inst getName]] == 0} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend design_cells [list $cx $cy [spare_unit_of [$inst getName]]]
  set key "[expr {$cx / $crowding_bin}],[expr {$cy / $crowding_bin}]"
  if {![info exists crowding($key)]} {
    set crowding($key) 0.0
  }
  set crowding($key) [expr {$crowding($key) + double([$master getWidth]) * [$master getHeight]}]
}

# Distance from a point to the nearest group, Manhattan
proc spare_nearest {x y} {
  global spare_groups
  set best 1e30
  foreach group $spare_groups {
    lassign $group name gx gy
    set d [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

# Groups already made, by the centre of their cells; a second pass after legalization only covers
array set centre {}
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group]} continue
  set box [$inst getBBox]
  lappend centre($group) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
foreach group [lsort [array names centre]] {
  set sx 0
  set sy 0
  foreach point $centre($group) {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set count [llength $centre($group)]
  lappend spare_groups [list $group [expr {$sx / $count}] [expr {$sy / $count}]]
}
set cover_only [expr {[llength $spare_groups] > 0}]
set pitch [expr {round($spare_distance_other * $dbu)}]
set fine [expr {round($spare_distance_control * $dbu)}]

# 1. Grid over the whole core, at the pitch of the distance kept for all logic
set die [$block getDieArea]
for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
  for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
    set point [spare_snap $x $y]
    if {!$cover_only && $point ne "" && [spare_nearest {*}[lrange $point 0 1]] > $pitch / 2} {
      spare_make_group $point
    }
  }
}
set grid_groups [llength $spare_groups]

# 2. Finer grid over each control unit's cells, where a cell of the unit stands within half a pitch
foreach {unit prefix} [expr {$cover_only ? {} : $spare_units}] {
  set xs {}
  set ys {}
  set unit_cells {}
  foreach cell $design_cells {
    lassign $cell cx cy cu
    if {$cu eq $unit} {
      lappend xs $cx
      lappend ys $cy
      lappend unit_cells $cell
    }
  }
  if {![llength $xs]} {
    error "spares: no cell of $unit ($prefix) is placed"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x0 [lindex $xs 0]
  set x1 [lindex $xs end]
  set y0 [lindex $ys 0]
  set y1 [lindex $ys end]
  for {set y [expr {$y0 + $fine / 2}]} {$y < $y1 + $fine / 2} {incr y $fine} {
    for {set x [expr {$x0 + $fine / 2}]} {$x < $x1 + $fine / 2} {incr x $fine} {
      set near 0
      foreach cell $unit_cells {
        lassign $cell cx cy cu
        if {abs($cx - $x) + abs($cy - $y) <= $fine / 2} {
          set near 1
          break
        }
      }
      if {!$near} continue
      set point [spare_snap $x $y]
      if {$point ne "" && [spare_nearest {*}[lrange $point 0 1]] > $fine / 2} {
        spare_make_group $point
      }
    }
  }
}
# 2b. Finest grid over the logic that changed before, within the control distance of its cells
set dense [expr {round($spare_dense_pitch * $dbu)}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set match 0
  foreach pattern $spare_dense_cells {
    if {[string match $pattern $name]} {
      set match 1
      break
    }
  }
  if {!$match || [$inst getPlacementStatus] eq "NONE"} continue
  lappend xs [[$inst getBBox] xMin]
  lappend ys [[$inst getBBox] yMin]
}
if {!$cover_only} {
  if {![llength $xs]} {
    error "spares: no cell matches $spare_dense_cells"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  for {set y [expr {[lindex $ys 0] - $fine}]} {$y <= [lindex $ys end] + $fine} {incr y $dense} {
    for {set x [expr {[lindex $xs 0] - $fine}]} {$x <= [lindex $xs end] + $fine} {incr x $dense} {
      set point [spare_snap $x $y 0]
      if {$point ne "" && [spare_nearest {*}[lrange $point 0 1]] > $dense / 2} {
        spare_make_group $point
      }
    }
  }
}
set fine_groups [expr {[llength $spare_groups] - $grid_groups}]

# 3. Any design cell still farther than its distance, less the drift allowed to legalization,
#    gets a group of its own. A cell that global placement left off the rows (over a macro or
#    in a channel) is left to legalization; the report on the routed layout measures all cells.
set drift [expr {round($spare_drift * $dbu)}]
set off_rows 0
foreach cell $design_cells {
  lassign $cell cx cy cu
  set limit [expr {$cu eq "other" ? $pitch : $fine}]
  if {[spare_nearest $cx $cy] > $limit - $drift} {
    set point [spare_snap $cx $cy]
    if {$point eq ""} {
      incr off_rows
      continue
    }
    spare_make_group $point
  }
}
puts "spares: $off_rows design cells far from a group stand off the rows before legalization"
set cover_groups [expr {[llength $spare_groups] - $grid_groups - $fine_groups}]

set cells 0
set area 0
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$cover_only} {
  puts "spares: $cover_groups groups added where legalization moved cells away"
}
puts [format "spares: %d groups (%d on the grid, %d over control units, %d to cover the rest), %d cells, %.1f um2" \
  [llength $spare_groups] $grid_groups $fine_groups $cover_groups $cells $area]
