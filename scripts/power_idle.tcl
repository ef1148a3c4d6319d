# Idle link power of srio_port

source flow/settings.tcl

set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set out $::env(POWER_OUT)
set min_annotated_share 0.95

# SRAM power of the specification, added to what Liberty gives for the macros
set fixed_macro_mw {fakeram_256x64 2.0 fakeregfile_64x64 1.0}

# The kit's libraries time some pins from output ports, which the timer reports once a group.
suppress_msg 1212

# Read the typical corner of every flavour, LVT first for its units, then the memories
puts "power: typical libraries of $lib_dir"
foreach flavour {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/*_${flavour}_TT_nldm_*]] {
    read_liberty $file
  }
}
foreach file $macro_libs {
  read_liberty $file
}

# Read the layout's netlist, constraints and parasitics
puts "power: netlist $netlist"
read_verilog $netlist
link_design $design
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
puts "power: parasitics $spef"
read_spef $spef

# Read the activity of the window
puts "power: activity $vcd, scope $scope"
read_vcd -scope $scope $vcd

# Take the window from the dump's first and last time stamps
set stream [open $vcd r]
set time_unit ""
set first_time ""
while {[gets $stream line] >= 0} {
  if {$time_unit eq "" && [regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)} $line -> count unit]} {
    set time_unit [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  }
  if {[regexp {^#(\d+)} $line -> first_time]} break
}
seek $stream [expr {max(0, [file size $vcd] - 65536)}]
set tail [read $stream]
close $stream
set stamps [regexp -all -inline -line {^#(\d+)} $tail]
if {$time_unit eq "" || $first_time eq "" || [llength $stamps] == 0} {
  puts "FAIL idle power: no time scale or time stamps in $vcd"
  exit 1
}
set window_ns [expr {([lindex $stamps end] - $first_time) * $time_unit}]
puts [format "power: window %.1f ns" $window_ns]
if {$window_ns <= 0} {
  puts "FAIL idle power: empty window in $vcd"
  exit 1
}

# Write the activity of every pin that the timer takes from the dump or from a clock's period. Clock pins
# that no gate drives take their clock's activity, and pins that only a memory output reaches keep none,
# because the timer propagates from neither, so both count against the share of the dump.
set pins {}
set origins [dict create]
set stream [open $out/activity.tsv w]
puts $stream "pin\ttransitions_per_s\tduty"
foreach pin [concat [get_ports *] [get_pins *]] {
  if {[get_property $pin direction] eq "internal"} continue
  lappend pins $pin
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  if {$origin in {vcd clock}} {
    puts $stream "[get_full_name $pin]\t$density\t$duty"
  }
}
close $stream
dict for {origin count} $origins {
  puts [format "power: %7d pins with activity from %s" $count $origin]
}
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set share [expr {double($annotated) / max(1, [llength $pins])}]
puts [format "power: %d of %d pins annotated from the dump (%.2f%%)" $annotated [llength $pins] [expr {100 * $share}]]
if {$share < $min_annotated_share} {
  puts [format "FAIL idle power: %d of %d pins annotated, %.2f%% under %.0f%%" $annotated [llength $pins] \
    [expr {100 * $share}] [expr {100 * $min_annotated_share}]]
  exit 1
}

# Power by group: total, sequential, combinational, clock, macro, pad, each internal, switching, leakage, total
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
lassign [lrange $groups 0 3] internal switching leakage total
set sequential [lindex $groups 7]
set combinational [lindex $groups 11]
set clock [lindex $groups 15]
set macro [lindex $groups 19]

# Write each leaf instance and sum them by unit, the first part of the name
set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set unit_power [dict create]
set instance_power {}
set macro_counts [dict create]
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  lassign [sta::instance_power $instance $scene] instance_internal instance_switching instance_leakage instance_total
  puts $stream "$name\t$cell\t$instance_internal\t$instance_switching\t$instance_leakage\t$instance_total"
  lappend instance_power [list $name $cell $instance_total]
  set unit [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
  if {![dict exists $unit_power $unit]} {
    dict set unit_power $unit 0.0
  }
  dict set unit_power $unit [expr {[dict get $unit_power $unit] + $instance_total}]
  if {[dict exists $fixed_macro_mw $cell]} {
    dict incr macro_counts $cell
  }
}
close $stream

# Add the specification's SRAM power
set fixed_mw 0.0
dict for {cell count} $macro_counts {
  set fixed_mw [expr {$fixed_mw + $count * [dict get $fixed_macro_mw $cell]}]
  puts [format "power: %d %s at %.1f mW each" $count $cell [dict get $fixed_macro_mw $cell]]
}
if {$fixed_mw == 0.0} {
  puts "FAIL idle power: no memory macro found in $netlist"
  exit 1
}

# Report the largest instances and units
puts "power: ten largest instances (timer only, mW)"
foreach row [lrange [lsort -real -decreasing -index 2 $instance_power] 0 9] {
  lassign $row name cell power
  puts [format "  %-48s %-28s %8.4f" $name $cell [expr {1e3 * $power}]]
}
set units {}
dict for {unit power} $unit_power {
  lappend units [list $unit $power]
}
puts "power: ten largest units (timer only, mW)"
foreach row [lrange [lsort -real -decreasing -index 1 $units] 0 9] {
  lassign $row unit power
  puts [format "  %-48s %8.4f" $unit [expr {1e3 * $power}]]
}

# Write the figures
set figures [list \
  power_mw [expr {1e3 * $total + $fixed_mw}] \
  internal_power_mw [expr {1e3 * $internal}] \
  switching_power_mw [expr {1e3 * $switching}] \
  leakage_power_mw [expr {1e3 * $leakage}] \
  clock_power_mw [expr {1e3 * $clock}] \
  sequential_power_mw [expr {1e3 * $sequential}] \
  combinational_power_mw [expr {1e3 * $combinational}] \
  macro_power_mw [expr {1e3 * $macro + $fixed_mw}] \
  fixed_macro_mw $fixed_mw \
  window_ns $window_ns \
  annotated_pins $annotated \
  pins [llength $pins]]
set stream [open $out/figures.json w]
puts $stream "\{"
puts $stream "  \"generated_by\": \"scripts/power_idle.tcl (make power-idle)\","
puts $stream "  \"netlist\": \"$netlist\","
puts $stream "  \"spef\": \"$spef\","
puts $stream "  \"vcd\": \"$vcd\","
puts $stream "  \"corner\": \"TT\","
puts $stream "  \"note\": \"power_mw and macro_power_mw include fixed_macro_mw, the SRAM power of the specification. The other figures come from the timer alone.\","
set last [expr {[llength $figures] - 2}]
for {set index 0} {$index < [llength $figures]} {incr index 2} {
  set separator [expr {$index < $last ? "," : ""}]
  puts $stream [format "  \"%s\": %.6g%s" [lindex $figures $index] [lindex $figures $index+1] $separator]
}
puts $stream "\}"
close $stream

foreach {key value} $figures {
  puts [format "power: %-24s %.4f" $key $value]
}
puts [format "PASS idle power: %.2f mW over %.1f ns (%.2f mW from the timer, %.1f mW fixed SRAM power)" \
  [expr {1e3 * $total + $fixed_mw}] $window_ns [expr {1e3 * $total}] $fixed_mw]
