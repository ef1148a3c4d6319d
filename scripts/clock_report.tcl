# Clock insertion and skew of srio_port by region

# Targets of the specification, in ps, for lclk and fclk
set spec_insertion 350
set spec_skew 80
set spec_clocks {lclk fclk}
set table_clocks {lclk fclk rclk}

source flow/settings.tcl
set_thread_count $num_threads

# Read one corner alone: with both loaded, the fast figures would take the slow delays
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set corner_libraries {slow SS fast FF}
if {![dict exists $corner_libraries $corner]} {
  puts "FAIL clock report: unknown corner '$corner', expected slow or fast"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [concat [corner_libs [dict get $corner_libraries $corner]] $macro_libs] {
  read_liberty $file
}
read_def $::env(CHECK_DEF)
puts "clock report: [file tail $::env(CHECK_DEF)] at the $corner corner"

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
  set spef $out/clock_report.$corner.spef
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
set memory_pins {}
set failures 0
foreach clock $table_clocks {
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
      set region [region_of $iterm]
      dict lappend rows $clock [list $region memory $early $late [expr {($early + $late) / 2}]]
      lappend memory_pins [list $clock $region $inst [[$iterm getMTerm] getName] [expr {($early + $late) / 2}]]
    }
  }
}

# Lead of each memory clock pin ahead of the mean arrival of its branch's flops, and the worst hold
# path at this corner into the inputs that the pin clocks
set least {}
foreach entry $memory_pins {
  lassign $entry clock region inst clock_pin arrival
  set flops [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 [dict get $rows $clock] $region] flop]
  if {![llength $flops]} continue
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 4 }]] / [llength $flops]}]
  set lead [expr {$mean - $arrival}]
  set pin_name [$inst getName]/$clock_pin
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set hold ""
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 200 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint_clock_pin]] eq [string map {\\ {}} $pin_name]} {
      set hold [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      break
    }
  }
  if {$hold eq ""} {
    puts "FAIL memory/hold          no hold path into the inputs that $pin_name clocks"
    incr failures
    continue
  }
  puts [format "memory lead: %-44s %6.1f ps, %5.1f ps ahead of its %d registers (%s %s), worst hold %.1f ps" \
    $pin_name $arrival $lead [llength $flops] $clock $region [lindex $hold 0]]
  if {$least eq "" || $lead < [lindex $least 0]} {
    set least [list $lead $pin_name {*}$hold]
  }
}
if {[llength $least]} {
  lassign $least lead pin_name slack start end
  puts [format "memory lead: least %.1f ps at %s; its worst hold path %s -> %s, slack %.1f ps at the %s corner" \
    $lead $pin_name $start $end $slack $corner]
}

proc stats {entries} {
  set mids [lmap entry $entries { lindex $entry 4 }]
  set lates [lmap entry $entries { lindex $entry 3 }]
  set count [llength $mids]
  return [list $count [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / $count}] \
    [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
}

# Print the figures by clock and region, the whole of each clock last
set figures {}
puts [format "%-6s %-8s %6s %8s %8s %8s %8s %8s %9s %s" clock region flops min mean max skew late memories "memory clock"]
dict for {clock entries} $rows {
  set regions [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  foreach region [concat [lsearch -all -inline -not $regions ungated] [lsearch -all -inline $regions ungated] all] {
    if {$region eq "all"} {
      set members $entries
    } else {
      set members [lsearch -all -inline -index 0 $entries $region]
    }
    set flops [lsearch -all -inline -index 1 $members flop]
    set memories [lsearch -all -inline -index 1 $members memory]
    if {![llength $flops]} continue
    lassign [stats $flops] count low average high late
    set memory_figures {}
    set memory_range ""
    if {[llength $memories]} {
      lassign [stats $memories] memory_count memory_low memory_average memory_high
      set memory_figures [list $memory_count $memory_low $memory_high]
      set memory_range [format "%.1f to %.1f" $memory_low $memory_high]
    }
    dict set figures $clock $region [list $count $low $average $high $late $memory_figures]
    puts [format "%-6s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %9d %s" $clock $region $count $low $average $high \
      [expr {$high - $low}] $late [llength $memories] $memory_range]
  }
}

# Keep this corner's figures beside the layout, with the DEF they come from, for the table of both corners
proc layout_key {def} {
  return [list [file normalize $def] [file size $def] [file mtime $def]]
}
set figure_file $out/clock_report.$corner.txt
set handle [open $figure_file w]
puts $handle [list layout [layout_key $::env(CHECK_DEF)] corner $corner figures $figures]
close $handle
puts "clock report: $corner figures written to $figure_file"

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

# Write one row of a list-table
proc table_row {handle cells} {
  puts $handle "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts $handle "     - $cell"
  }
}

# Write the trunk plan's table: the registers of each branch at each corner, then the memory clock pins
proc write_table {path corner_figures clocks} {
  set corner_names {slow SS fast FF}
  set run [expr {[info exists ::env(CLOCK_RUN)] ? $::env(CLOCK_RUN) : [file normalize $::env(CHECK_DEF)]}]
  set handle [open $path w]
  puts $handle ".. Generated by scripts/clock_report.tcl (make clock-table). Do not edit by hand."
  puts $handle ".. Layout: $run, [file tail $::env(CHECK_DEF)]."
  puts $handle ".. Corners: slow (SS libraries) and fast (FF libraries), each read alone in a session of its own,"
  puts $handle ".. with the functional constraints and parasitics extracted from the routed wires."
  foreach corner {slow fast} {
    set figures [dict get $corner_figures $corner]
    puts $handle "\n.. list-table:: Clock arrival at the registers, [dict get $corner_names $corner] (ps)"
    puts $handle "   :header-rows: 1\n"
    table_row $handle {Clock Branch Flops Earliest Mean Latest Skew "Latest, late"}
    foreach clock $clocks {
      if {![dict exists $figures $clock]} continue
      foreach branch [table_branches [dict keys [dict get $figures $clock]]] {
        lassign [dict get $figures $clock $branch] count low average high late
        table_row $handle [list $clock [branch_name $branch [dict get $figures $clock]] $count [format %.1f $low] \
          [format %.1f $average] [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f $late]]
      }
    }
  }
  puts $handle "\n.. list-table:: Clock arrival at the memory clock pins (ps)"
  puts $handle "   :header-rows: 1\n"
  table_row $handle {Clock Branch Pins SS FF}
  foreach clock $clocks {
    if {![dict exists $corner_figures slow $clock]} continue
    set branches [dict get $corner_figures slow $clock]
    foreach branch [table_branches [dict keys $branches]] {
      if {$branch eq "all" || ![llength [lindex [dict get $branches $branch] 5]]} continue
      set cells [list $clock [branch_name $branch $branches] [lindex [dict get $branches $branch] 5 0]]
      foreach corner {slow fast} {
        lassign [lindex [dict get $corner_figures $corner $clock $branch] 5] count low high
        lappend cells [format "%.1f to %.1f" $low $high]
      }
      table_row $handle $cells
    }
  }
  close $handle
}

# Branches of a clock in the plan's order; a clock without gates shows only its whole tree
proc table_branches {branches} {
  if {[lsort $branches] eq {all ungated}} {
    return ungated
  }
  set ordered {}
  foreach branch [concat {rx queue asm tx win ungated} [lsort $branches] all] {
    if {$branch in $branches && $branch ni $ordered} {
      lappend ordered $branch
    }
  }
  return $ordered
}

# Name of a branch in the table
proc branch_name {branch branches} {
  if {[lsort [dict keys $branches]] eq {all ungated}} {
    return "whole tree"
  }
  set names {rx "receive gate" queue "queue gate" asm "assembler gate" tx "transmit gate" win "window gate" \
    ungated "ungated branch" all "every flop"}
  return [expr {[dict exists $names $branch] ? [dict get $names $branch] : $branch}]
}

# Write the trunk plan's table once both corners of this DEF are measured
if {[info exists ::env(CLOCK_TABLE)]} {
  set corner_figures {}
  foreach table_corner {slow fast} {
    set file $out/clock_report.$table_corner.txt
    if {![file exists $file]} {
      puts "FAIL clock report: no $table_corner figures in $file, so no table"
      incr failures
      continue
    }
    set handle [open $file]
    set record [read $handle]
    close $handle
    if {[dict get $record layout] ne [layout_key $::env(CHECK_DEF)]} {
      puts "FAIL clock report: $file holds the figures of another DEF, so no table"
      incr failures
      continue
    }
    dict set corner_figures $table_corner [dict get $record figures]
  }
  if {[dict size $corner_figures] == 2} {
    write_table $::env(CLOCK_TABLE) $corner_figures $table_clocks
    puts "clock report: table of both corners written to $::env(CLOCK_TABLE)"
  }
}

if {$failures} {
  puts "FAIL clock report: $failures checks failed"
  exit 1
}
puts "PASS clock report: insertion and skew within target on [join $spec_clocks { and }] at the $corner corner"
