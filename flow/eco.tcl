# Functional ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# The start is the released database, which stays as built; every checkpoint goes to the ECO's folder
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

# Route changes on eight threads, as the release did
set routing_threads 8
set_thread_count $routing_threads

# Read the patch: new nets, cells and registers, their pins, moved pins and removed cells
source $::env(ECO_PATCH)
puts [format "eco: patch of %d cells, %d registers, %d nets, %d moved pins, %d removed cells" \
  [llength $eco_cells] [llength $eco_registers] [llength $eco_nets] [llength $eco_reconnect] [llength $eco_remove]]

# Keep the names of every cell of the start, to tell them from the ECO's own
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# Net by name, which must exist
proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

# Instance by name, which must exist
proc existing_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name is not in the database"
  }
  return $inst
}

# Connect a pin of a cell to a net
proc attach {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [existing_net $net_name]
}

# ---------------------------------------------------------------------------
# Netlist: bring in the changed logic
# ---------------------------------------------------------------------------

# Mark the nets whose pins change, for the incremental routes
global_route -start_incremental
set touched [dict create]
foreach name $eco_nets {
  odb::dbNet_create $block $name
  dict set touched $name 1
}

# Add the combinational cells of the patch
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}

# Add each new register as its scan twin, on the clock leaf and scan enable of its reference register
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master_name reference_name
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "eco: register $name of $master_name has no scan twin"
  }
  # Store brackets escaped, as the released registers have them
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] \
    [string map {[ \\[ ] \\]} $name]]
  set reference [existing_inst $reference_name]
  [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$reference findITerm SE] getNet]
  lappend added $flop
  lappend new_flops [list $flop $reference]
}

# An input of a new cell meets an input port behind the port's buffer, as every released cell does,
# since the synthesis that the patch comes from has no port buffers
proc behind_port_buffer {net_name} {
  global start_cells
  set net [existing_net $net_name]
  if {[llength [$net getBTerms]] == 0} {
    return $net_name
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $start_cells [$inst getName]]
        && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[output_net $inst] getName]
    }
  }
  return $net_name
}

# Connect the pins of the new cells
set port_inputs 0
foreach entry $eco_pins {
  lassign $entry inst_name pin net_name
  set inst [existing_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [$iterm isInputSignal]} {
    set buffered [behind_port_buffer $net_name]
    if {$buffered ne $net_name} {
      incr port_inputs
      set net_name $buffered
    }
  }
  attach $inst $pin $net_name
  dict set touched $net_name 1
}
puts "eco: $port_inputs inputs of new cells moved behind their port's buffer"

# Move the pins of kept cells onto the new logic
foreach entry $eco_reconnect {
  lassign $entry inst_name pin net_name
  set iterm [[existing_inst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
  }
  attach [existing_inst $inst_name] $pin $net_name
  dict set touched $net_name 1
}

# Remove the cells that the patch leaves without loads, and the nets that they leave empty
foreach name $eco_remove {
  set inst [existing_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
puts "eco: [llength $added] cells added, [llength $eco_remove] removed, $emptied emptied nets deleted"

# ---------------------------------------------------------------------------
# Placement: new cells next to their drivers and loads, the rest locked
# ---------------------------------------------------------------------------

# Nets too wide to pull a cell: clocks, resets and scan enable
set pull_fanout_limit 24
proc pulls {net} {
  global pull_fanout_limit
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= $pull_fanout_limit}]
}

# Place each new cell at the mean of the placed cells that share its nets. Cells that touch only
# new cells wait for a later pass, so positions spread out from the kept logic.
set unplaced $added
set placed_new [dict create]
for {set pass 0} {$pass < 16 && [llength $unplaced]} {incr pass} {
  set waiting {}
  set positions {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![pulls $net]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {![dict exists $start_cells $name] && ![dict exists $placed_new $name]} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      lappend positions [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      lappend waiting $inst
    }
  }
  foreach entry $positions {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells share no net with placed logic"
}

# Take out the fill, which the layout check ignores, so that new cells find the gaps; it goes back at the end
remove_fillers

# Lock every kept cell, legalize the new ones, and give the kept cells their status back
proc lock_start_cells {} {
  global start_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  global start_cells
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [dict get $start_cells $name]
    }
  }
}
set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose
connect_supplies

# Report how far the legalizer took the new cells from their targets
set farthest 0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > $farthest} {
    set farthest $distance
  }
}
puts [format "eco: new cells placed at most %.2f um from their targets" [um $farthest]]

# ---------------------------------------------------------------------------
# Scan: each new flop follows its reference register in that register's chain
# ---------------------------------------------------------------------------

# Find where a flop's scan path goes: the SI pin or scan_out port that it reaches through the buffers
# that repairs put on the path. Returns the net that feeds it and the pin or port.
proc scan_successor {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $net $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $net $iterm]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [output_net $inst]
      }
    }
  }
  error "eco: no scan successor found from [[lindex [dict keys $seen] 0] getName]"
}

foreach entry $new_flops {
  lassign $entry flop reference
  set flop_out [[$flop findITerm QN] getNet]
  if {$flop_out eq "NULL"} {
    set flop_out [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $flop_out
  }

  # The new flop shifts from the net that fed the reference's successor, which now shifts from it
  lassign [scan_successor [[$reference findITerm QN] getNet]] feed successor
  [$flop findITerm SI] connect $feed
  $successor disconnect
  $successor connect $flop_out
  dict set touched [$feed getName] 1
  dict set touched [$flop_out getName] 1
  puts "eco: [$flop getName] shifts after [$reference getName]"
}

# Drop the wires of every net whose pins changed, and route those nets globally
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
save_checkpoint eco_logic

# ---------------------------------------------------------------------------
# Timing: repair what the change brought, keeping every cell of the start as it is
# ---------------------------------------------------------------------------

# Repair hold misses only. A margin of zero or more also pads every endpoint that meets hold narrowly,
# which on this layout is hundreds that the change never touched and the release's own repair had
# settled; a margin just under zero leaves them alone.
set hold_margin -0.001
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Resizing a kept cell would move it, so repairs may only size new cells and add buffers. The repair
# of setup otherwise sizes every cell together, on paths that met too, and don't-touch holds only with
# -few_cells, which changes the cells of failing paths alone.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Count the cells, to see whether a repair changed anything
proc cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# Report slack at both corners under a label
proc report_slack {label} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts [format "eco: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Repair setup and hold, legalize what the repair added with the kept cells locked, and route the
# changed nets globally and in detail
proc repair_and_route {label} {
  global hold_margin out
  set before [cell_count]
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin -few_cells
  lock_start_cells
  detailed_placement
  unlock_start_cells
  check_placement -verbose
  connect_supplies
  global_route -end_incremental
  puts "eco: $label repair added [expr {[cell_count] - $before}] cells"
  detailed_route -output_drc $out/eco_$label.drc.rpt -verbose 1
}

# First round on the global routes of the changed nets
estimate_parasitics -global_routing
report_slack "global routes before repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/eco_logic.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out/eco_logic.timing.rpt
repair_and_route routed
save_checkpoint eco_routed

# Second round on extracted wires. The timer takes the extraction only through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_routed.spef
read_spef $out/eco_routed.spef
report_slack "extracted wires before the last repair"
repair_and_route extracted

# ---------------------------------------------------------------------------
# Fill, checks and the final layout
# ---------------------------------------------------------------------------

# Fill the gaps that the ECO left, without decap cells, as the release did
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement -prefix ECO_FILLER_ $fill_masters
connect_supplies
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Check the placement, the wiring and the design rules
check_placement -verbose
set antennas [check_antennas -report_file $out/final.antenna.rpt]
drt::check_drc -output_file $out/final.drc.rpt
set markers 0
if {[file exists $out/final.drc.rpt]} {
  set file [open $out/final.drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
puts "eco: $markers design rule markers, $antennas antenna violations"

# Count the ECO's cells against the start
set added_cells 0
set kept_cells 0
foreach inst [$block getInsts] {
  if {[string match *FILLER* [[$inst getMaster] getName]]} continue
  if {[dict exists $start_cells [$inst getName]]} {
    incr kept_cells
  } else {
    incr added_cells
  }
}
puts "eco: $kept_cells cells of the start kept, $added_cells added"

# List the added cells for the picture and the record
set file [open $out/eco_added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match *FILLER* [[$inst getMaster] getName]]} {
    puts $file "$name [[$inst getMaster] getName]"
  }
}
close $file

# Write the layout before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/final.v
puts "eco: wrote $out/final.odb, $out/final.def and $out/final.v"

# Report timing on the extracted wires: setup at the slow corner, hold at both
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/final.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out/final.timing.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 >> $out/final.timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/final.limits.rpt
report_clock_latency -scenes slow > $out/final.latency.rpt
report_slack "final layout"
report_design_area
