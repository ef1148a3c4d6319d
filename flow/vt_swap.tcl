# Threshold voltage by slack

source [file join [file dirname [info script]] load.tcl]
open_checkpoint finish 0

# Time the routed wires at both corners. The swaps are written as a list and applied by the next
# stage to the database as routed, because the extraction drops the router's patches from this one.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/vt_swap.spef
read_spef $out/vt_swap.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc worst {scene kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
}
puts [format "vt: before the swap, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" [worst $slow max] [worst $fast min]]

# Twin of a master in another flavour with the same footprint and pins, or NULL
proc twin_of {master from to} {
  set name [$master getName]
  if {![regsub "_ASAP7_75t_$from\$" $name _ASAP7_75t_$to twin_name]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""} {
    return NULL
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return NULL
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    if {[$box xMin] != [$other_box xMin] || [$box yMin] != [$other_box yMin] ||
        [$box xMax] != [$other_box xMax] || [$box yMax] != [$other_box yMax]} {
      return NULL
    }
  }
  return $twin
}

# Collect the cells that may change flavour: logic and flops, not the clock trees and the delay
# cells on them, clock gates, held cells, spares or synchronizers
set candidates {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [get_lib_cells -quiet */[$master getName]] eq ""} continue
  if {[$inst isDoNotTouch] || [string match ICG* [$master getName]]} {
    incr kept
    continue
  }
  set skip 0
  foreach pattern $vt_keep_cells {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  lappend candidates $inst
}
puts "vt: [llength $candidates] cells may change flavour, $kept keep theirs"

# Find the control registers that make unit-slack counts: the scan flops of the control units.
# A metal fix needs 35 ps of setup at such a register (plan, "Spare cells"), and the swap keeps
# 5 ps more.
set metal_fix_least 35.0
set control_least [expr {$metal_fix_least + 5.0}]
set control_pins {}
set control_slack {}
set control_inputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string first $spare_prefix $name] == 0} continue
  set unit ""
  foreach {candidate prefix} $spare_units {
    if {[string first $prefix $name] == 0} {
      set unit $candidate
      break
    }
  }
  if {$unit eq ""} continue
  set pin [sta::db_to_sta_pin [$inst findITerm D]]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} continue
  lappend control_pins $pin
  lappend control_inputs [$inst findITerm D]
  dict set control_slack $name [list $unit $pin $slack]
}

# Cells in the fan-in cone of register inputs, back to the launching flops, ports and memories,
# the registers included
proc fanin_cone {inputs} {
  set cone {}
  set queue $inputs
  foreach iterm $inputs {
    dict set cone [[$iterm getInst] getName] 1
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [[lindex $queue $index] getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] 1
      if {[regexp {^(ASYNC_DFF|SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isSpecial]} {
          lappend queue $iterm
        }
      }
    }
  }
  return $cone
}
set cone [fanin_cone $control_inputs]

# Worst setup slack through a cell, over its signal pins
proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

# Keep out of the swap every cell on a path into a control register whose own slack is below the
# control registers' least; the take-back below holds the rest
set free {}
foreach inst $candidates {
  if {![dict exists $cone [$inst getName]] || [cell_slack $inst] >= $control_least} {
    lappend free $inst
  }
}
set tight 0
foreach entry [dict values $control_slack] {
  incr tight [expr {[lindex $entry 2] < $control_least}]
}
puts [format "vt: %d of %d control registers below %.0f ps; %d cells on paths into control registers, %d of them kept from the swap" \
  $tight [llength $control_pins] $control_least [dict size $cone] [expr {[llength $candidates] - [llength $free]}]]
set candidates $free

# Cells that set the delay of a path: its own cells and the drivers of their other inputs, whose
# slew a cell passes on
proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set names [[$driver getInst] getName] 1
      }
    }
  }
  return $names
}

# Swap a cell and remember the flavours that it had, and which cells the current round swapped
set history {}
set swapped_now {}
set pinned {}
set timer_names {}
proc swap_to {inst master} {
  global history swapped_now timer_names
  set name [$inst getName]
  if {![dict exists $timer_names $name]} {
    dict set timer_names [string map {\\ {}} [get_full_name [sta::db_to_sta_inst $inst]]] $name
  }
  dict lappend history $name [[$inst getMaster] getName]
  dict set swapped_now $name 1
  $inst swapMaster $master
}

# Give a cell of the current round its flavour back, and leave it for the rest of the pass
proc take_back {inst} {
  global history swapped_now pinned db
  set name [$inst getName]
  set masters [dict get $history $name]
  $inst swapMaster [$db findMaster [lindex $masters end]]
  if {[llength $masters] > 1} {
    dict set history $name [lrange $masters 0 end-1]
  } else {
    dict unset history $name
  }
  dict unset swapped_now $name
  dict set pinned $name 1
}

# Take back the current round's swaps on every path below its margin, and on every driver beyond a
# slew or capacitance limit, until none is left. The rounds before have left every path within its
# margin, so a miss comes from this round's swaps. A control register must also keep its slack
# before the swap or the control registers' least, whichever is less: below it, the round's swaps
# on its worst path and its side inputs are taken back, and if none is left there, those of its
# whole fan-in cone, since a swap further off the path still reaches it through the slews.
proc take_back_misses {} {
  global swapped_now timer_names vt_setup_margin vt_hold_margin control_pins control_least control_slack
  set taken 0
  for {set round 0} {$round < 40} {incr round} {
    set cells {}
    foreach {kind margin} [list max $vt_setup_margin min $vt_hold_margin] {
      foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} continue
          dict set cells [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
      }
    }
    foreach path [find_timing_paths -path_delay max -to $control_pins -slack_max $control_least \
        -group_path_count 2000 -endpoint_path_count 1] {
      set register [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
      set least [expr {min([lindex [dict get $control_slack [$register getName]] 2], $control_least)}]
      if {[get_property $path slack] >= $least} continue
      set near {}
      foreach name [dict keys [path_cells $path]] {
        if {[dict exists $swapped_now $name]} {
          lappend near $name
        }
      }
      if {![llength $near]} {
        foreach name [dict keys [fanin_cone [list [$register findITerm D]]]] {
          if {[dict exists $swapped_now $name]} {
            lappend near $name
          }
        }
      }
      foreach name $near {
        dict set cells $name 1
      }
    }
    sta::with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance}
    foreach line [split $limits \n] {
      if {[regexp {^(\S+)/\S+\s.*\(VIOLATED\)} $line -> name]} {
        set name [string map {\\ {}} $name]
        if {[dict exists $timer_names $name]} {
          dict set cells [dict get $timer_names $name] 1
        }
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      if {[dict exists $swapped_now $name]} {
        take_back [[ord::get_db_block] findInst $name]
        incr count
      }
    }
    if {$count == 0} break
    incr taken $count
  }
  return $taken
}

# Swap in passes, SLVT to LVT first, since an SLVT cell leaks most for the delay that its swap
# costs, then LVT to RVT. Each pass runs in rounds from the most slack down: a round swaps every
# cell whose worst path kept at least the threshold before the round, then takes back those of its
# swaps that pushed a path below the margins.
foreach {from to thresholds} $vt_passes {
  set pinned {}
  foreach threshold $thresholds {
    set swapped_now {}
    set chosen {}
    foreach inst $candidates {
      if {[dict exists $pinned [$inst getName]]} continue
      set twin [twin_of [$inst getMaster] $from $to]
      if {$twin eq "NULL" || [cell_slack $inst] < $threshold} continue
      lappend chosen $inst $twin
    }
    foreach {inst twin} $chosen {
      swap_to $inst $twin
    }
    set count [expr {[llength $chosen] / 2}]
    set taken [take_back_misses]
    puts [format "vt: %-2s to %-2s threshold %4d ps, %5d cells swapped, %4d taken back, setup WNS %.1f ps, hold WNS %.1f ps" \
      $from $to $threshold $count $taken [worst $slow max] [worst $fast min]]
  }
}

# Count the flavours
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] &&
      ![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
  }
}
puts "vt: cells by flavour after the swap: RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL]"

# Stop if a swapped cell drives a clock, which no slack would have guarded
foreach name [dict keys $history] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      error "vt: $name drives a clock and was swapped"
    }
  }
}

# Write the swaps for the next stage, and the timing after them
set file [open $out/vt_swap.tsv w]
puts $file "instance\tfrom\tto"
set changed 0
foreach name [lsort [dict keys $history]] {
  set first [lindex [dict get $history $name] 0]
  set last [[[$block findInst $name] getMaster] getName]
  if {$first ne $last} {
    puts $file "$name\t$first\t$last"
    incr changed
  }
}
close $file

# Write each control register's setup slack before and after the swap
set file [open $out/vt_swap.control.tsv w]
puts $file "register\tunit\tbefore_ps\tafter_ps"
set below {0 0}
dict for {name entry} $control_slack {
  lassign $entry unit pin before
  set after [get_property $pin slack_max]
  puts $file [format "%s\t%s\t%.1f\t%.1f" $name $unit $before $after]
  lset below 0 [expr {[lindex $below 0] + ($before < $metal_fix_least)}]
  lset below 1 [expr {[lindex $below 1] + ($after < $metal_fix_least)}]
}
close $file
puts [format "vt: control registers below %.0f ps: %d before the swap, %d after it" $metal_fix_least {*}$below]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/vt_swap.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out/vt_swap.timing.rpt
set setup [worst $slow max]
set hold [worst $fast min]
puts [format "vt: %d cells change flavour, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  $changed $setup $hold]
