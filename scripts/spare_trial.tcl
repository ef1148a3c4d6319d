# Trial of one-gate fixes with spare cells, on a copy of the final database

source flow/load.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock M6-M7

# Timing on global routes, the same way before and after the fixes
proc endpoint_slack {pin} {
  return [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Route globally from scratch, since the router takes the DEF's wires as done
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion
estimate_parasitics -global_routing

# Pick assembler flops with room for a fix, three for each trial distance, and for each a spare
# AO21x1 at about that distance
set distances {4 4 4 12 12 12 25 25 25}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_tx.u_assembler.* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\]} $name]/D"]
  if {$pin eq "" || [endpoint_slack $pin] < 150 || [endpoint_slack $pin] > 1e6} continue
  lappend candidates $inst
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}*_ao21x1_* [$inst getName]]} {
    lappend spares $inst
  }
}
puts "spare trial: [llength $candidates] assembler flops with 150 ps or more, [llength $spares] spare AO21x1"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set trials {}
set used {}
foreach target $distances {
  set done 0
  foreach flop $candidates {
    if {$done} break
    if {$flop in [lmap trial $trials {lindex $trial 0}]} continue
    lassign [centre $flop] fx fy
    foreach spare $spares {
      if {$spare in $used} continue
      lassign [centre $spare] sx sy
      set d [expr {double(abs($sx - $fx) + abs($sy - $fy)) / $dbu}]
      if {abs($d - $target) <= 1.0} {
        lappend trials [list $flop $spare $d]
        lappend used $spare
        set done 1
        break
      }
    }
  }
  if {!$done} {
    puts "FAIL spare trial: no flop with a spare AO21x1 at $target um"
    exit 1
  }
}

# Slack before
set before {}
foreach trial $trials {
  lassign $trial flop spare d
  lappend before [endpoint_slack [get_pins "[string map {\\ \\\\ [ \\[ ] \\]} [$flop getName]]/D"]]
}

# Put each spare in series with its flop's data input: A1 and A2 take the data net, B stays tied low
set touched {}
set index 0
foreach trial $trials {
  lassign $trial flop spare d
  set data [$flop findITerm D]
  set net [$data getNet]
  $spare setDoNotTouch 0
  set fixed [odb::dbNet_create $block "spare_trial_net_$index"]
  $data disconnect
  $data connect $fixed
  foreach pin {A1 A2} {
    set input [$spare findITerm $pin]
    [$input getNet] setDoNotTouch 0
    lappend touched [$input getNet]
    $input disconnect
    $input connect $net
  }
  [$spare findITerm Y] connect $fixed
  lappend touched $net $fixed
  incr index
}

# Route the changed nets again, globally, and time them the same way
global_route -start_incremental
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

puts [format "%-44s %-24s %8s %10s %10s %10s %10s" flop spare "um" "before" "after" "cost" "formula"]
set index 0
foreach trial $trials {
  lassign $trial flop spare d
  set after [endpoint_slack [get_pins "[string map {\\ \\\\ [ \\[ ] \\]} [$flop getName]]/D"]]
  set cost [expr {[lindex $before $index] - $after}]
  puts [format "%-44s %-24s %8.1f %10.1f %10.1f %10.1f %10.1f" [$flop getName] [$spare getName] $d \
    [lindex $before $index] $after $cost [expr {28 + 2.1 * $d}]]
  incr index
}
puts "PASS spare trial: [llength $trials] one-gate fixes timed on global routes; nothing is written back"
