# Metal-only ECO on spare cells

source [file join [file dirname [info script]] load.tcl]

# The start is the released database, which stays as built; every output goes to the ECO's folder
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set estimate [expr {[info exists ::env(ECO_SPARES_ESTIMATE)] && $::env(ECO_SPARES_ESTIMATE) ni {"" 0}}]
puts "eco spares: [expr {$estimate ? {estimate on placement parasitics, nothing written back} : {routed ECO}}]"

# Read the patch: gates on spares, and the released pins that move onto them
source $::env(ECO_PATCH)
foreach name {spare_gates spare_moves} {
  if {![info exists $name]} {
    error "eco spares: $::env(ECO_PATCH) sets no $name"
  }
}
puts "eco spares: patch of [llength $spare_gates] gates and [llength $spare_moves] moved pins"

# Keep every cell's master and place, to prove at the end that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Patch: check every kind, gate, net and pin before anything changes
# ---------------------------------------------------------------------------

# Kinds of the group, by the master's name without the library suffix
set kinds [dict create]
foreach entry $spare_group {
  set master_name [lindex $entry 0]
  dict set kinds [lindex [split $master_name _] 0] $master_name
}

# Name as the database stores it, which the lookup finds with or without escaped brackets
proc stored_name {kind name} {
  set block [ord::get_db_block]
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    error "eco spares: $kind $name is not in the database"
  }
  return [$object getName]
}

# Read the gates
set gate_names {}
set gate_kind [dict create]
set gate_inputs [dict create]
set gate_group [dict create]
foreach gate $spare_gates {
  if {[llength $gate] < 3 || [llength $gate] > 4} {
    error "eco spares: gate entry {$gate} is not {name kind {pin net ...}} with an optional {group spare_gNNN}"
  }
  lassign $gate name kind inputs options
  if {$name in $gate_names} {
    error "eco spares: gate $name is named twice"
  }
  if {[$block findNet $name] ne "NULL"} {
    error "eco spares: gate $name would drive a new net of that name, which the database already has"
  }
  if {$kind eq "SDFHx1"} {
    error "eco spares: gate $name asks for the spare flop SDFHx1, which this patch format does not take: a flop needs a clock leaf and a place in a scan chain"
  }
  if {![dict exists $kinds $kind]} {
    error "eco spares: gate $name has kind $kind, not one of [lsearch -all -inline -not [dict keys $kinds] SDFHx1]"
  }
  if {[llength $inputs] == 0 || [llength $inputs] % 2} {
    error "eco spares: gate $name lists its inputs as {$inputs}, not as pin and net pairs"
  }
  set master [[ord::get_db] findMaster [dict get $kinds $kind]]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  foreach {pin net} $inputs {
    if {$pin ni $pins} {
      error "eco spares: gate $name ($kind) has no input $pin; its inputs are $pins"
    }
  }
  if {[llength [lsort -unique [dict keys $inputs]]] != [llength $inputs] / 2} {
    error "eco spares: gate $name names an input twice"
  }
  if {$options ne ""} {
    if {[llength $options] != 2 || [lindex $options 0] ne "group"} {
      error "eco spares: gate $name has option {$options}, not {group spare_gNNN}"
    }
    dict set gate_group $name [lindex $options 1]
  }
  lappend gate_names $name
  dict set gate_kind $name $kind
  dict set gate_inputs $name $inputs
}

# Check the nets of the gate inputs: another gate of the patch, or a net of the database with a driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return $bterm
    }
  }
  return NULL
}
dict for {name inputs} $gate_inputs {
  set checked {}
  foreach {pin net_name} $inputs {
    if {$net_name in $gate_names} {
      if {$net_name eq $name} {
        error "eco spares: gate $name feeds its own input $pin"
      }
      lappend checked $pin $net_name
      continue
    }
    set net_name [stored_name net $net_name]
    set net [$block findNet $net_name]
    if {[$net getSigType] in {POWER GROUND}} {
      error "eco spares: gate $name takes the supply net $net_name on $pin"
    }
    if {[net_driver $net] eq "NULL"} {
      error "eco spares: net $net_name on $name/$pin has no driver"
    }
    lappend checked $pin $net_name
  }
  dict set gate_inputs $name $checked
}

# Check the moves: an input pin of a design cell, onto a gate of the patch or a released net
set moved_pins [dict create]
set gate_loads [dict create]
foreach move $spare_moves {
  if {[llength $move] != 3} {
    error "eco spares: move {$move} is not {instance pin net}"
  }
  lassign $move inst_name pin net_name
  set inst_name [stored_name instance $inst_name]
  set inst [$block findInst $inst_name]
  if {[string first $spare_prefix [$inst getName]] == 0} {
    error "eco spares: move of $inst_name/$pin: a spare's pins are connected through the gates of the patch"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "eco spares: $inst_name has no input pin $pin"
  }
  if {[dict exists $moved_pins "$inst_name/$pin"]} {
    error "eco spares: $inst_name/$pin is moved twice"
  }
  if {$net_name ni $gate_names} {
    set net_name [stored_name net $net_name]
    if {[net_driver [$block findNet $net_name]] eq "NULL"} {
      error "eco spares: net $net_name, which $inst_name/$pin moves onto, has no driver"
    }
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
      error "eco spares: $inst_name/$pin is already on $net_name"
    }
  }
  dict set moved_pins "$inst_name/$pin" [list $iterm $net_name]
  dict lappend gate_loads $net_name $iterm
}

# Order the gates so that each comes after the gates that feed it, and give every gate a load
set ordered {}
set waiting $gate_names
while {[llength $waiting]} {
  set next {}
  foreach name $waiting {
    set ready 1
    foreach {pin net_name} [dict get $gate_inputs $name] {
      if {$net_name in $gate_names && $net_name ni $ordered} {
        set ready 0
      }
    }
    if {$ready} {
      lappend ordered $name
    } else {
      lappend next $name
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco spares: the gates [join $next {, }] form a loop"
  }
  set waiting $next
}
foreach name $gate_names {
  set loaded [dict exists $gate_loads $name]
  dict for {other inputs} $gate_inputs {
    if {$name in [dict values $inputs]} {
      set loaded 1
    }
  }
  if {!$loaded} {
    error "eco spares: gate $name drives nothing; move a pin onto it or feed another gate with it"
  }
}

# ---------------------------------------------------------------------------
# Spares: the free ones of each kind, and the choice by distance
# ---------------------------------------------------------------------------

# Centre of a cell, and place of a pin or port
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$term getInst]]
}

proc is_spare_tie {inst} {
  global spare_prefix
  return [expr {[string first $spare_prefix [$inst getName]] == 0 && [string match TIE* [[$inst getMaster] getName]]}]
}

# A spare is free while every input sits on a tie net of spares and its output drives nothing
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}g\\d+)_\[a-z0-9\]+_\\d+\$" [$inst getName] -> group] || [is_spare_tie $inst]} continue
  incr spare_count
  set kind [lindex [split [[$inst getMaster] getName] _] 0]
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [set driver [net_driver $net]] eq "NULL" || [string match *dbBTerm* $driver]
          || ![is_spare_tie [$driver getInst]]} {
        set is_free 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $kind [list $inst $group {*}[centre $inst]]
  }
}
puts "eco spares: $spare_count spare gates and flops, [llength [concat {*}[dict values $free]]] of them free"

# Places that a gate connects to: the drivers of its inputs, the spares of the gates that feed it, and
# the pins that move onto its output
proc gate_points {name} {
  global gate_inputs gate_names gate_loads chosen
  set points {}
  foreach net_name [lsort -unique [dict values [dict get $gate_inputs $name]]] {
    if {$net_name in $gate_names} {
      lappend points [lrange [dict get $chosen $net_name] 2 3]
    } else {
      lappend points [pin_point [net_driver [[ord::get_db_block] findNet $net_name]]]
    }
  }
  if {[dict exists $gate_loads $name]} {
    foreach iterm [dict get $gate_loads $name] {
      lappend points [pin_point $iterm]
    }
  }
  return $points
}

# Take for each gate, drivers first, the free spare of its kind with the least sum of Manhattan distances
# to those places
set chosen [dict create]
foreach name $ordered {
  set kind [dict get $gate_kind $name]
  set points [gate_points $name]
  set best {}
  set best_cost 0
  set candidates [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]
  foreach candidate $candidates {
    lassign $candidate inst group x y
    if {[dict exists $gate_group $name] && $group ne [dict get $gate_group $name]} continue
    set cost 0
    foreach point $points {
      incr cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco spares: no free $kind spare [expr {[dict exists $gate_group $name] ? "in [dict get $gate_group $name]" : "is left"}] for gate $name"
  }
  dict set chosen $name $best
  dict set free $kind [lsearch -all -inline -not -exact $candidates $best]
}

# Measure each used spare's farthest pin, the gates that it feeds included
set farthest [dict create]
foreach name $ordered {
  lassign [dict get $chosen $name] inst group x y
  set points [gate_points $name]
  dict for {other inputs} $gate_inputs {
    if {$name in [dict values $inputs]} {
      lappend points [lrange [dict get $chosen $other] 2 3]
    }
  }
  set far 0
  foreach point $points {
    set far [expr {max($far, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  dict set farthest $name $far
}

# Write the list of used spares, the instance first, for the spare report and the picture
file mkdir $out
set file [open $out/spares_used.txt w]
foreach name $ordered {
  lassign [dict get $chosen $name] inst group x y
  set line [format "%s %s %s %s %.3f %.3f %.2f" [$inst getName] $group [dict get $gate_kind $name] $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([dict get $farthest $name]) / $dbu}]]
  puts $file $line
  puts "eco spares: used $line"
}
close $file

# ---------------------------------------------------------------------------
# Timing before the change
# ---------------------------------------------------------------------------

# Read the constraints with scan_en left free, as the release's own reports read them
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Pin or net as the timer's patterns take it
proc timer_name {name} {
  return [string map {\\ \\\\ [ \\[ ] \\]} $name]
}

# Worst slack of the paths through a pin or net at one corner, with the endpoint, or none
proc slack_through {object delay scene} {
  set worst {}
  foreach path [find_timing_paths -through $object -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[$path vertex] pin]]]
    }
  }
  return $worst
}

proc slack_text {worst} {
  if {$worst eq ""} {
    return "no constrained path"
  }
  return [format "%.1f ps at %s" {*}$worst]
}

# Report slack at both corners under a label, as the ECO of cells does
proc report_slack {label} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts [format "eco spares: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Time the moved pins: setup at the slow corner, hold at the fast one
proc report_moved_pins {label} {
  global moved_pins
  foreach pin_name [dict keys $moved_pins] {
    set pin [get_pins [timer_name $pin_name]]
    puts "eco spares: $label, $pin_name setup [slack_text [slack_through $pin max slow]],\
      hold [slack_text [slack_through $pin min fast]]"
  }
}

# The release's own extraction, or placement estimates for a quick look
if {$estimate} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  read_spef [file rootname $::env(ECO_START)].spef
  set parasitics "the release's extraction"
}
report_moved_pins "before, $parasitics"
report_slack "before, $parasitics"

# ---------------------------------------------------------------------------
# Netlist: spares onto the design's nets, loads onto the spares
# ---------------------------------------------------------------------------

# Mark the nets whose pins change, for the incremental routes
if {!$estimate} {
  global_route -start_incremental
}
set touched [dict create]

# Connect a pin to a net, with the don't-touch of its cell and of both nets lifted meanwhile
proc reconnect {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set nets [list $net]
  if {$old ne "NULL"} {
    lappend nets $old
    dict set touched [$old getName] 1
  }
  set kept [list [$inst isDoNotTouch] {*}[lmap other $nets {$other isDoNotTouch}]]
  foreach object [list $inst {*}$nets] {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object [list $inst {*}$nets] flag $kept {
    $object setDoNotTouch $flag
  }
  dict set touched [$net getName] 1
}

# Give each gate its output net, then its inputs; the inputs it does not name stay tied low
foreach name $ordered {
  odb::dbNet_create $block $name
}
foreach name $ordered {
  set inst [lindex [dict get $chosen $name] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm [$block findNet $name]
    }
  }
  foreach {pin net_name} [dict get $gate_inputs $name] {
    reconnect [$inst findITerm $pin] [$block findNet $net_name]
  }
}

# Move the released pins
dict for {pin_name entry} $moved_pins {
  lassign $entry iterm net_name
  reconnect $iterm [$block findNet $net_name]
}

# Note released nets that the moves left without a load
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && [llength [$net getBTerms]] == 0} {
    puts "eco spares: $net_name keeps its driver but has no load left"
  }
}
puts "eco spares: [llength $ordered] spares connected, [dict size $moved_pins] pins moved, [dict size $touched] nets changed"

# ---------------------------------------------------------------------------
# Estimate: time the patch nets on placement estimates and stop
# ---------------------------------------------------------------------------

proc report_patch_nets {label} {
  global ordered out
  foreach name $ordered {
    set net [get_nets [timer_name $name]]
    puts "eco spares: $label, net $name setup [slack_text [slack_through $net max slow]],\
      hold [slack_text [slack_through $net min fast]]"
  }
  # the worst setup path through each patch net, in full, for the record
  sta::redirect_file_begin $out/patch_paths.rpt
  foreach name $ordered {
    puts "patch net $name"
    report_checks -through [get_nets [timer_name $name]] -path_delay max -scenes slow \
      -format full -fields {fanout cap} -digits 1
  }
  sta::redirect_file_end
}

if {$estimate} {
  estimate_parasitics -placement
  report_moved_pins "after, placement estimates"
  report_patch_nets "after, placement estimates"
  report_slack "after, placement estimates"
  puts "eco spares: estimate done; [llength $ordered] spares chosen, listed in $out/spares_used.txt"
  exit 0
}

# ---------------------------------------------------------------------------
# Routing: the changed nets only, the tie nets whose loads changed included
# ---------------------------------------------------------------------------

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_spares.drc.rpt -verbose 1

# Stop on a changed net that the router left without a wire
set unrouted {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}
if {[llength $unrouted]} {
  error "eco spares: [llength $unrouted] changed nets have no wire after detailed routing: [join $unrouted {, }]"
}

# Stop on any cell added, removed, moved, flipped or resized
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
    incr added
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend changed "$name was [dict get $start_cells $name], is $now"
  }
}
set removed [expr {[dict size $start_cells] - [llength [$block getInsts]] + $added}]
if {$removed} {
  lappend changed "$removed cells removed"
}
if {[llength $changed]} {
  error "eco spares: the cells changed, which a metal-only ECO must not do: [join [lrange $changed 0 9] {; }]"
}
puts "eco spares: [dict size $start_cells] cells, every one with its master, place and orientation of the start"

# Check the wiring and the design rules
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
puts "eco spares: $markers design rule markers, $antennas antenna violations"

# Write the layout before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/final.v
puts "eco spares: wrote $out/final.odb, $out/final.def and $out/final.v"

# ---------------------------------------------------------------------------
# Timing on the extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/final.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out/final.timing.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 >> $out/final.timing.rpt
foreach name $ordered {
  report_checks -through [get_nets [timer_name $name]] -path_delay max -scenes slow -fields {slew cap fanout} >> $out/final.timing.rpt
  report_checks -through [get_nets [timer_name $name]] -path_delay min -scenes fast >> $out/final.timing.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/final.limits.rpt
report_moved_pins "after, extracted wires"
report_patch_nets "after, extracted wires"
report_slack "final layout"

# Summary
puts [format "eco spares: %d spares used (%s), farthest pin %.2f um; %d nets rerouted; %d design rule markers" \
  [llength $ordered] [join [lsort [dict values $gate_kind]] {, }] \
  [expr {double([tcl::mathfunc::max 0 {*}[dict values $farthest]]) / $dbu}] [dict size $touched] $markers]
if {$markers || $antennas} {
  error "eco spares: the routed ECO has $markers design rule markers and $antennas antenna violations; see $out/final.drc.rpt"
}
