# Spare cells of srio_port

source flow/settings.tcl
set started [clock milliseconds]

# Stop with a failure on anything that cannot be read, since a check that cannot run has not passed
proc stop {message} {
  puts "FAIL spare report: $message"
  exit 1
}

proc progress {message} {
  global started
  puts [format "spare report: %s (%.1f s)" $message [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Read the layout
if {![info exists ::env(CHECK_DEF)]} {
  stop "CHECK_DEF is not set"
}
set def $::env(CHECK_DEF)
if {![file isfile $def] || ![file readable $def]} {
  stop "cannot read $def"
}
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def
} message]} {
  stop "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $def"
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
progress "read [file tail $def]"

# Print each breach of a check under its verdict
proc show {check lines} {
  foreach line $lines {
    puts "  $check: $line"
  }
}

set failures 0
proc verdict {ok name text} {
  global failures
  puts [format "%s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

# List the cells of one group by name after the group's own (kind_k), ties last
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
set expected {}
set spare_masters {}
set group_inputs 0
foreach entry $spare_group {
  lassign $entry master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "spare cell $master_name is in no LEF"
  }
  lappend spare_masters $master_name
  set kind [string tolower [lindex [split $master_name _] 0]]
  for {set k 0} {$k < $count} {incr k} {
    dict set expected ${kind}_$k $master_name
  }
  incr group_inputs [expr {$count * [llength [input_pins $master]]}]
}
set tie_master [lindex $tie_low 0]
if {[$db findMaster $tie_master] eq "NULL"} {
  stop "tie cell $tie_master is in no LEF"
}
if {![regexp -nocase {^tie(lo|hi)} $tie_master tie_kind]} {
  stop "tie cell $tie_master is neither TIELO nor TIEHI"
}
set tie_kind [string tolower $tie_kind]
set group_ties [expr {($group_inputs + $spare_inputs_per_tie - 1) / $spare_inputs_per_tie}]
for {set k 0} {$k < $group_ties} {incr k} {
  dict set expected ${tie_kind}_$k $tie_master
}

# Find the unit of a design cell from its instance name
proc unit_of {name} {
  global spare_units
  foreach {unit prefix} $spare_units {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  return other
}

# Sort the standard cells into spares by group and design cells by bin, with centre and unit
set bin_size [expr {round($spare_distance_control / 2 * $dbu)}]
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set design_count 0
set unplaced_design 0
set groups {}
set strays {}
set unplaced_spares {}
set bins {}
set dense_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string first $spare_prefix $name] == 0} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    set rest [string range $name [string length $spare_prefix] end]
    if {![regexp {^g(\d{3,})_([a-z0-9]+_\d+)$} $rest -> number key]} {
      lappend strays "$name ($master_name)"
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced_spares $name
      continue
    }
    dict set groups $number $key [list $master_name $x $y $name]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced_design
    continue
  }
  incr design_count
  foreach pattern $spare_dense_cells {
    if {[string match $pattern $name]} {
      lappend dense_cells [list $x $y]
      break
    }
  }
  dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] [list $x $y [unit_of $name] $name]
}
progress "$spare_count spare cells, $design_count placed design cells, $unplaced_design design cells not placed"
if {$design_count == 0} {
  stop "no placed design cell in [file tail $def]"
}

# Check the groups
progress "checking the groups"
set numbers [lsort -integer [lmap number [dict keys $groups] { scan $number %d }]]
set missing {}
if {[llength $numbers]} {
  for {set index 0} {$index <= [lindex $numbers end]} {incr index} {
    if {$index ni $numbers} {
      lappend missing [format "%sg%03d" $spare_prefix $index]
    }
  }
}
verdict [expr {[llength $numbers] && ![llength $missing]}] groups/numbering \
  [expr {[llength $numbers] ? "[llength $numbers] groups, numbers 000 to [format %03d [lindex $numbers end]], [llength $missing] missing" \
    : "no spare group found"}]
show groups/numbering [lmap name $missing { string cat "$name is missing" }]

set incomplete {}
dict for {number cells} $groups {
  set group "${spare_prefix}g$number"
  dict for {key master_name} $expected {
    if {![dict exists $cells $key]} {
      lappend incomplete "$group has no ${group}_$key ($master_name)"
    } elseif {[lindex [dict get $cells $key] 0] ne $master_name} {
      lappend incomplete "${group}_$key is [lindex [dict get $cells $key] 0], expected $master_name"
    }
  }
  foreach key [dict keys $cells] {
    if {![dict exists $expected $key]} {
      lappend incomplete "${group}_$key ([lindex [dict get $cells $key] 0]) is not a cell of a group"
    }
  }
}
verdict [expr {[dict size $groups] && ![llength $incomplete]}] groups/contents [expr {[dict size $groups] \
  ? "[dict size $expected] cells each ([expr {[dict size $expected] - $group_ties}] spares, $group_ties ties), [llength $incomplete] breaches" \
  : "no spare group found"}]
show groups/contents $incomplete
verdict [expr {![llength $strays]}] groups/strays "[llength $strays] spare cells outside a group"
show groups/strays $strays
verdict [expr {![llength $unplaced_spares]}] groups/placed "[llength $unplaced_spares] spare cells not placed"
show groups/placed $unplaced_spares

# Place each group in the control unit with most design cells near its centre, else in other
progress "sorting the groups by region"
proc group_region {cx cy} {
  global bins bin_size spare_distance_control dbu spare_units
  set limit [expr {round($spare_distance_control * $dbu)}]
  set reach [expr {$limit / $bin_size + 1}]
  set ix0 [expr {$cx / $bin_size}]
  set iy0 [expr {$cy / $bin_size}]
  foreach {unit prefix} $spare_units {
    set near($unit) 0
  }
  for {set ix [expr {$ix0 - $reach}]} {$ix <= $ix0 + $reach} {incr ix} {
    for {set iy [expr {$iy0 - $reach}]} {$iy <= $iy0 + $reach} {incr iy} {
      if {![dict exists $bins [list $ix $iy]]} continue
      foreach cell [dict get $bins [list $ix $iy]] {
        lassign $cell x y unit
        if {$unit ne "other" && abs($x - $cx) + abs($y - $cy) <= $limit} {
          incr near($unit)
        }
      }
    }
  }
  set region other
  set most 0
  foreach {unit prefix} $spare_units {
    if {$near($unit) > $most} {
      set region $unit
      set most $near($unit)
    }
  }
  return $region
}
set regions [concat [dict keys $spare_units] other]
set table_masters [concat $spare_masters $tie_master]
foreach master_name $table_masters {
  foreach region [concat $regions total] {
    set table($master_name,$region) 0
  }
}
foreach region [concat $regions total] {
  set table(groups,$region) 0
}
dict for {number cells} $groups {
  set xs [lmap cell [dict values $cells] { lindex $cell 1 }]
  set ys [lmap cell [dict values $cells] { lindex $cell 2 }]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set region [group_region $cx $cy]
  incr table(groups,$region)
  incr table(groups,total)
  foreach cell [dict values $cells] {
    set master_name [lindex $cell 0]
    if {![info exists table($master_name,$region)]} continue
    incr table($master_name,$region)
    incr table($master_name,total)
  }
}
puts ""
puts "Spare cells by type and region"
set header [format "%-22s" master]
foreach region [concat $regions total] {
  append header [format " %15s" $region]
}
puts $header
foreach row [concat $table_masters groups] {
  set line [format "%-22s" $row]
  foreach region [concat $regions total] {
    append line [format " %15d" $table($row,$region)]
  }
  puts $line
}
puts [format "Spare cells: %d, %.1f um2, %.2f%% of %.1f um2 of standard cells (spares included; fill, decap and taps left out)" \
  $spare_count $spare_area [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}] $cell_area]
puts ""

# Measure the distance from each design cell to the nearest spare of each type. A bin keeps as candidates
# only the spares no farther from the bin than the nearest spare is from the bin's far corner.
progress "measuring the distance to the nearest spare of each type"
proc farthest {spares} {
  global bins bin_size
  dict for {key cells} $bins {
    lassign $key ix iy
    set x0 [expr {$ix * $bin_size}]
    set x1 [expr {$x0 + $bin_size}]
    set y0 [expr {$iy * $bin_size}]
    set y1 [expr {$y0 + $bin_size}]
    set bound 1e30
    foreach {sx sy} $spares {
      set far [expr {max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1))}]
      if {$far < $bound} {
        set bound $far
      }
    }
    set candidates {}
    foreach {sx sy} $spares {
      if {max($x0 - $sx, 0, $sx - $x1) + max($y0 - $sy, 0, $sy - $y1) <= $bound} {
        lappend candidates $sx $sy
      }
    }
    foreach cell $cells {
      lassign $cell x y unit name
      set best 1e30
      foreach {sx sy} $candidates {
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      if {![info exists worst($unit)] || $best > $worst($unit)} {
        set worst($unit) $best
        set where($unit) $name
      }
    }
  }
  set result {}
  foreach unit [array names worst] {
    dict set result $unit [list $worst($unit) $where($unit)]
  }
  return $result
}
foreach master_name $spare_masters {
  set spares {}
  dict for {number cells} $groups {
    foreach cell [dict values $cells] {
      if {[lindex $cell 0] eq $master_name} {
        lappend spares [lindex $cell 1] [lindex $cell 2]
      }
    }
  }
  if {![llength $spares]} {
    verdict 0 distance/$master_name "no placed spare of this type"
    continue
  }
  set result [farthest $spares]
  foreach region $regions {
    set limit [expr {$region eq "other" ? $spare_distance_other : $spare_distance_control}]
    set name [format "distance/%s/%s" [lindex [split $master_name _] 0] $region]
    if {![dict exists $result $region]} {
      verdict 0 $name "no placed design cell of $region"
      continue
    }
    lassign [dict get $result $region] worst cell
    set worst [expr {double($worst) / $dbu}]
    verdict [expr {$worst <= $limit}] $name [format "%.2f um at most, limit %.1f um (%s)" $worst $limit $cell]
  }
}
progress "distances measured"

# Count the groups within the control distance of the logic that changed before
progress "counting the groups near [join $spare_dense_cells {, }]"
set limit [expr {round($spare_distance_control * $dbu)}]
set near_dense 0
dict for {number cells} $groups {
  set sx 0
  set sy 0
  dict for {key cell} $cells {
    incr sx [lindex $cell 1]
    incr sy [lindex $cell 2]
  }
  set gx [expr {$sx / [dict size $cells]}]
  set gy [expr {$sy / [dict size $cells]}]
  foreach point $dense_cells {
    if {abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy) <= $limit} {
      incr near_dense
      break
    }
  }
}
verdict [expr {[llength $dense_cells] && $near_dense >= $spare_dense_groups}] groups/changed_logic \
  [format "%d groups within %.1f um of %d cells of the logic that changed before, at least %d" \
  $near_dense $spare_distance_control [llength $dense_cells] $spare_dense_groups]

# Check the tie nets and the outputs
progress "checking the tie nets and the outputs"
proc is_spare_tie {inst} {
  global spare_prefix
  return [expr {[string first $spare_prefix [$inst getName]] == 0 && [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]}]
}
proc is_spare_logic {inst} {
  global spare_prefix
  return [expr {[string first $spare_prefix [$inst getName]] == 0 && ![is_spare_tie $inst]}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# List the faults of a tie net, none for a net that feeds spare inputs alone
proc tie_net_faults {net} {
  global spare_inputs_per_tie
  set drivers {}
  set loads 0
  set faults {}
  if {[llength [$net getBTerms]]} {
    lappend faults "[$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "INPUT" && [is_spare_logic $inst]} {
      incr loads
    } elseif {$io eq "OUTPUT" && [is_spare_tie $inst]} {
      lappend drivers [pin_name $iterm]
    } else {
      lappend faults "[$net getName] also reaches [pin_name $iterm]"
    }
  }
  if {[llength $drivers] != 1} {
    lappend faults "[$net getName] is driven by [llength $drivers] spare tie cells"
  }
  if {$loads > $spare_inputs_per_tie} {
    lappend faults "[$net getName] feeds $loads spare inputs, more than $spare_inputs_per_tie"
  }
  return $faults
}

# Read the spares that an ECO used from its list, the instance first on each line, where one is given
set listed [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file isfile $::env(SPARE_USED)] || ![file readable $::env(SPARE_USED)]} {
    stop "cannot read the list of used spares $::env(SPARE_USED)"
  }
  set file [open $::env(SPARE_USED)]
  foreach line [split [read $file] \n] {
    if {[llength $line]} {
      dict set listed [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  progress "[dict size $listed] used spares listed in [file tail $::env(SPARE_USED)]"
}

# A spare is used when the list names it or its output drives a load
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads [pin_name $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}
set list_faults {}
dict for {name fields} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_spare_logic $inst]} {
    lappend list_faults "$name is not a spare gate or flop of the layout"
  }
}
set used [dict create]
foreach inst [$block getInsts] {
  if {![is_spare_logic $inst]} continue
  set name [$inst getName]
  if {[dict exists $listed $name]} {
    dict set used $name $inst
  } elseif {[llength [output_loads $inst]]} {
    dict set used $name $inst
    if {[dict size $listed]} {
      lappend list_faults "$name drives [join [output_loads $inst] {, }] but is not in the list"
    }
  }
}

set input_faults {}
set net_faults {}
set output_faults {}
set used_input_faults {}
set used_output_faults {}
set tie_nets {}
set inputs 0
set outputs 0
set used_inputs 0
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] != 0} continue
  if {[is_spare_tie $inst]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    continue
  }

  # A used spare needs a driven net on every input, a tie net or the design's, and a load on its output
  if {[dict exists $used [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {![llength [output_loads $inst]]} {
          lappend used_output_faults "[pin_name $iterm] drives no load"
        }
        continue
      }
      incr used_inputs
      if {$net eq "NULL"} {
        lappend used_input_faults "[pin_name $iterm] is on no net"
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
        lappend used_input_faults "[pin_name $iterm] is on [$net getName], which has no driver"
      } elseif {$driver ne "NULL" && [is_spare_tie [$driver getInst]]} {
        dict set tie_nets [$net getName] $net
      }
    }
    continue
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    switch [$mterm getIoType] {
      INPUT {
        incr inputs
        if {$net eq "NULL"} {
          lappend input_faults "[pin_name $iterm] is on no net"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_spare_tie [$driver getInst]]} {
          lappend input_faults "[pin_name $iterm] is on [$net getName], not driven by a spare tie cell"
          continue
        }
        dict set tie_nets [$net getName] $net
      }
      OUTPUT {
        incr outputs
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          lappend output_faults "[pin_name $iterm] drives [$net getName], which has other pins"
        }
      }
      default {
        lappend input_faults "[pin_name $iterm] is neither input nor output"
      }
    }
  }
}
dict for {net_name net} $tie_nets {
  lappend net_faults {*}[tie_net_faults $net]
}
verdict [expr {$inputs && ![llength $input_faults]}] ties/inputs \
  "$inputs inputs of unused spares, [llength $input_faults] not on a spare tie net"
show ties/inputs $input_faults
verdict [expr {[dict size $tie_nets] && ![llength $net_faults]}] ties/nets \
  "[dict size $tie_nets] tie nets, [llength $net_faults] breaches (at most $spare_inputs_per_tie spare inputs each, nothing else)"
show ties/nets $net_faults
verdict [expr {$outputs && ![llength $output_faults]}] loads/outputs \
  "$outputs outputs of unused spares, [llength $output_faults] with a load"
show loads/outputs $output_faults

# Name the used spares by group, and check them
if {[dict size $listed]} {
  verdict [expr {![llength $list_faults]}] used/list "[dict size $listed] spares listed as used, [llength $list_faults] breaches"
  show used/list $list_faults
}
verdict [expr {![llength $used_output_faults]}] used/outputs \
  "[dict size $used] used spares, [llength $used_output_faults] with no load"
show used/outputs $used_output_faults
verdict [expr {![llength $used_input_faults]}] used/inputs \
  "$used_inputs inputs of used spares, [llength $used_input_faults] floating"
show used/inputs $used_input_faults
set used_groups [dict create]
dict for {name inst} $used {
  regexp "^(${spare_prefix}g\\d+)_(.*)\$" $name -> group cell
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set output [expr {[llength $nets] ? "drives [join $nets], [llength [output_loads $inst]] loads" : "drives no net"}]
  dict lappend used_groups $group "$cell [[$inst getMaster] getName] $output"
}
if {[dict size $used_groups]} {
  puts ""
  puts "Used spares by group"
  foreach group [lsort [dict keys $used_groups]] {
    foreach line [dict get $used_groups $group] {
      puts [format "  %-12s %s" $group $line]
    }
  }
  puts ""
}

progress "done"
if {$failures} {
  puts "FAIL spare report: $failures checks failed on [file tail $def]"
  exit 1
}
puts "PASS spare report: [dict size $groups] complete groups, every design cell within reach, every unused spare input tied,\
  [dict size $used] spares used[expr {[dict size $used_groups] ? " in [join [lsort [dict keys $used_groups]] {, }]" : ""}]"
