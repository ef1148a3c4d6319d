# Regional clock gating of srio_port

# Targets of the specification
set spec_gated_share 0.70
set spec_most_gates 6
set spec_gate_reach 10.0

source flow/settings.tcl
set_thread_count $num_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [concat $slow_libs $macro_libs] {
  read_liberty $file
}
read_def $::env(CHECK_DEF)
puts "gating: [file tail $::env(CHECK_DEF)] at the slow corner"

# Time each gate enable against its own propagated clock
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : [file dirname $::env(CHECK_DEF)]}] gating_share.spef]
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Regional gate that a clock pin is behind, traced up the tree to the lclk pin
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] ""]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set port [lindex [gate_of [$inst findITerm CLK]] 0]
      return [list $port [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {none ""}
    }
    set net [$input getNet]
  }
  return {none ""}
}

# Count the lclk flops behind each regional gate
set flops 0
set gated 0
set per_gate {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [gate_of [$inst findITerm CLK]] port gate
  if {$port ne "lclk"} continue
  incr flops
  if {$gate ne ""} {
    incr gated
    dict incr per_gate $gate
  }
}
set failures 0
if {$flops == 0} {
  puts "FAIL gating/flops           no flop is clocked from lclk"
  exit 1
}
dict for {gate count} $per_gate {
  puts [format "gating: %-22s %6d flops" $gate $count]
}
puts [format "gating: %-22s %6d flops" ungated [expr {$flops - $gated}]]
set share [expr {double($gated) / $flops}]
set share_ok [expr {$share >= $spec_gated_share && [dict size $per_gate] <= $spec_most_gates && [dict size $per_gate] > 0}]
puts [format "%s gating/share            %.1f%% of %d lclk flops behind %d regional gates, target %.0f%% behind at most %d" \
  [expr {$share_ok ? "PASS" : "FAIL"}] [expr {100 * $share}] $flops [dict size $per_gate] \
  [expr {100 * $spec_gated_share}] $spec_most_gates]
if {!$share_ok} {
  incr failures
}

# Each gate stands on the trunk within a few microns of the lclk pin
set pin_box [[$block findBTerm lclk] getBBox]
set far {}
dict for {gate count} $per_gate {
  set box [[$block findInst $gate] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
    + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
  if {$distance > $spec_gate_reach} {
    lappend far [format "%s %.1f um" $gate $distance]
  }
}
puts [format "%s gating/root             %s" [expr {[llength $far] ? "FAIL" : "PASS"}] \
  [expr {[llength $far] ? "gates away from the lclk pin: $far" : "every gate within $spec_gate_reach um of the lclk pin"}]]
if {[llength $far]} {
  incr failures
}

# Setup of each gate enable against that gate's own propagated clock
dict for {gate count} $per_gate {
  set path [find_timing_paths -path_delay max -to [get_pins $gate/ENA]]
  if {![llength $path]} {
    puts "FAIL gating/enable          $gate/ENA is not timed"
    incr failures
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set ok [expr {$slack >= 0}]
  puts [format "%s gating/enable           %s/ENA setup slack %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] $gate $slack]
  if {!$ok} {
    incr failures
  }
}

# Setup of the memories' clock gate enables, each against its own propagated clock
set memory_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $per_gate [$inst getName]]} continue
  if {[regexp {^u_gate_\w+\.u_icg$} [$inst getName]]} continue
  incr memory_gates
  set pin [sta::db_to_sta_pin [$inst findITerm ENA]]
  set path [find_timing_paths -path_delay max -to $pin]
  if {![llength $path]} {
    puts "FAIL gating/enable          [$inst getName]/ENA is not timed"
    incr failures
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set ok [expr {$slack >= 0}]
  puts [format "%s gating/enable           %s/ENA setup slack %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] [$inst getName] $slack]
  if {!$ok} {
    incr failures
  }
}
puts "gating: $memory_gates memory clock gates timed"

if {$failures} {
  puts "FAIL gating: $failures targets missed"
  exit 1
}
puts "PASS gating: share, gate places and enable setup within target"
