# Clock insertion and skew of srio_port by region

# Targets of the specification, in ps, for lclk and fclk
set spec_insertion 350
set spec_skew 80
set spec_clocks {lclk fclk}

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
puts "clock report: [file tail $::env(CHECK_DEF)] at the slow corner"

# Time with the built trees, as after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Extract a routed layout, else estimate from the placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set out [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : [file dirname $::env(CHECK_DEF)]}]
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out/clock_report.spef
  write_spef $spef
  read_spef $spef
  puts "clock report: parasitics extracted from the routed wires"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock report: parasitics estimated from the placement"
}

# Region of a register: the regional gate or root buffer that its clock passes last on the trunk
proc region_of {iterm} {
  set net [$iterm getNet]
  set region ungated
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return unclocked
    }
    set name [[$driver getInst] getName]
    if {[regexp {^u_gate_(\w+)\.u_icg$} $name -> gate]} {
      return $gate
    }
    set input NULL
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return unclocked
    }
    set net [$input getNet]
  }
  return $region
}

# Early and late arrival of a clock's rising edge at a pin
proc arrival {pin clock} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $early] && [string is double $late]} {
    return [list $early $late]
  }
  return {}
}

# Collect every register and memory of each clock with its region and arrival
set rows {}
set failures 0
foreach clock $spec_clocks {
  set clock_object [get_clocks $clock]
  if {![get_property $clock_object is_propagated]} {
    puts "FAIL $clock/propagated      the clock is ideal"
    incr failures
    continue
  }
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set times [arrival $pin $clock]
    if {![llength $times]} continue
    lassign $times early late
    dict lappend rows $clock [list [region_of $iterm] flop $early $late [expr {($early + $late) / 2}]]
  }
}

# Add each memory clock pin to the clock that reaches it; a two-clock memory has one pin on each
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    foreach clock [dict keys $rows] {
      set times [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock]
      if {![llength $times]} continue
      lassign $times early late
      dict lappend rows $clock [list [region_of $iterm] memory $early $late [expr {($early + $late) / 2}]]
    }
  }
}

proc stats {entries} {
  set mids [lmap entry $entries { lindex $entry 4 }]
  set lates [lmap entry $entries { lindex $entry 3 }]
  set count [llength $mids]
  return [list $count [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / $count}] \
    [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
}

# Print the table by clock and region, and write it as the trunk plan's table
set table [open $out/trunk_plan.rst w]
puts $table ".. list-table::\n   :header-rows: 1\n"
foreach heading {Clock Region Flops "Earliest flop (ps)" "Mean (ps)" "Latest flop (ps)" "Skew (ps)" Memories "Memory clock (ps)"} {
  puts $table [expr {$heading eq "Clock" ? "   * - $heading" : "     - $heading"}]
}
puts [format "%-6s %-8s %6s %8s %8s %8s %8s %9s %s" clock region flops min mean max skew memories "memory clock"]
dict for {clock entries} $rows {
  set regions [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  foreach region [concat [lsearch -all -inline -not $regions ungated] [lsearch -all -inline $regions ungated]] {
    set flops [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $entries $region] flop]
    set memories [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $entries $region] memory]
    if {![llength $flops]} continue
    lassign [stats $flops] count low average high
    set memory_range ""
    if {[llength $memories]} {
      lassign [stats $memories] memory_count memory_low memory_average memory_high
      set memory_range [format "%.1f to %.1f" $memory_low $memory_high]
    }
    set line [list $clock $region $count [format %.1f $low] [format %.1f $average] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]] [llength $memories] $memory_range]
    puts [format "%-6s %-8s %6s %8s %8s %8s %8s %9s %s" {*}$line]
    puts $table "   * - [join $line "\n     - "]"
  }
}
close $table

# Judge each clock over all its flops, gated or not: latest late arrival and spread of the mean arrivals
foreach clock $spec_clocks {
  if {![dict exists $rows $clock]} {
    if {[get_property [get_clocks $clock] is_propagated]} {
      puts "FAIL $clock/registers       no register of $clock is timed"
      incr failures
    }
    continue
  }
  set flops [lsearch -all -inline -index 1 [dict get $rows $clock] flop]
  lassign [stats $flops] count low average high late
  set skew [expr {$high - $low}]
  set insertion_ok [expr {$late <= $spec_insertion}]
  set skew_ok [expr {$skew <= $spec_skew}]
  puts [format "%s %-20s %.1f ps latest, target %d ps (%d flops, mean %.1f ps)" \
    [expr {$insertion_ok ? "PASS" : "FAIL"}] $clock/insertion $late $spec_insertion $count $average]
  puts [format "%s %-20s %.1f ps, target %d ps (earliest %.1f, latest %.1f ps)" \
    [expr {$skew_ok ? "PASS" : "FAIL"}] $clock/skew $skew $spec_skew $low $high]
  if {!$insertion_ok || !$skew_ok} {
    incr failures
  }
}

puts "clock report: table written to $out/trunk_plan.rst"
if {$failures} {
  puts "FAIL clock report: $failures targets missed"
  exit 1
}
puts "PASS clock report: insertion and skew within target on [join $spec_clocks { and }]"
