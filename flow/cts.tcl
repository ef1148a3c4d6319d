# Clock trees of srio_port

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
open_checkpoint place_detail
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# Tree settings
set trunk_layers M6-M7
set gate_cell ICGx5_ASAP7_75t_L
set root_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L
set tree_cells {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set memory_gate_cell ICGx4_ASAP7_75t_L
set macro_lead 60
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 20
set tree_skew 20
set hold_margin 10
set regions {rx queue asm tx win}

# Nets above the leaves stay on the two thick layers, so every trunk runs on M6 and M7
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Centre of the sink pins on a net
proc load_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]] $count]
}

# Share tie cells among the memories' constant inputs, a few pins each, and stand them at the end of
# the pin channel. A tie for every pin, placed beside the pair, sends a wire over the macro for each
# and crowds M6 there.
set tie_group 6
set ties_removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set tied {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName] -> level]} continue
    lassign [$iterm getAvgXY] found px py
    lappend tied [list $level $py $iterm [$driver getInst]]
  }
  if {![llength $tied]} continue
  set box [$macro getBBox]
  set below [expr {[$box yMin] > 0}]
  foreach level {HI LO} {
    set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $tied $level]]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
      set group [lrange $pins $first [expr {$first + $tie_group - 1}]]
      set keep [lindex $group 0 3]
      set keep_net [[$keep findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet]
      foreach entry [lrange $group 1 end] {
        lassign $entry level_of py iterm tie
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $keep_net
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
          incr ties_removed
        }
      }
      lassign [[lindex $group 0 2] getAvgXY] found px py
      $keep setLocation [expr {round($px)}] [expr {$below ? [$box yMin] - [dbu_of 1.0] : [$box yMax] + [dbu_of 1.0]}]
      $keep setPlacementStatus PLACED
      set_dont_touch [get_nets [$keep_net getName]]
    }
  }
}
puts "ties: $ties_removed tie cells merged into groups of $tie_group memory pins"

# Find the trunk root at the lclk pin, on the first row above the notch
set lclk_box [[$block findBTerm lclk] getBBox]
set root_x [um [$lclk_box xMax]]
set root_y [expr {[um [$lclk_box yMax]] + $row_height}]
puts [format "clock: lclk trunk root at %.3f %.3f um" $root_x $root_y]

# Place the regional gates in a column beside the root, sized to drive their trunks
set root_cells {}
set index 0
foreach region $regions {
  set gate [$block findInst u_gate_$region.u_icg]
  if {$gate eq "NULL"} {
    error "clock: no regional gate u_gate_$region.u_icg"
  }
  $gate swapMaster [$db findMaster $gate_cell]
  $gate setLocation [dbu_of [expr {$root_x + 0.2}]] [dbu_of [expr {$root_y + $index * $row_height}]]
  $gate setPlacementStatus PLACED
  dict set root_cells $region $gate
  incr index
}

# Give the ungated registers a root buffer of their own beside the gates
set ungated {}
foreach iterm [[$block findNet lclk] getITerms] {
  if {[$iterm getInst] ni [dict values $root_cells]} {
    lappend ungated [pin_name $iterm]
  }
}
set core_root [insert_buffer -buffer_cell $root_cell -load_pins [get_pins $ungated] \
  -location [list [expr {$root_x + 0.2}] [expr {$root_y + $index * $row_height}]] \
  -buffer_name lclk_core_root -net_name lclk_core]
set core_root [named [$block findInst [get_full_name $core_root]] lclk_core_root Y lclk_core]
dict set root_cells core $core_root
puts "clock: [llength $ungated] ungated sinks of lclk behind [$core_root getName]"

# Build each branch's trunk: from its root cell to a tap buffer at the centre of its sinks
set trunks {}
set taps {}
foreach region [concat $regions core] {
  set root_cell_inst [dict get $root_cells $region]
  set branch [output_net $root_cell_inst]
  lassign [load_centre $branch] x y count
  set tap [insert_buffer -buffer_cell $tap_cell -net [$branch getName] -location [list $x $y] \
    -buffer_name lclk_${region}_tap -net_name lclk_${region}_trunk]
  set tap [named [$block findInst [get_full_name $tap]] lclk_${region}_tap A lclk_${region}_trunk]
  set trunk [[$tap findITerm A] getNet]
  if {[[output_net $tap] getName] ne "lclk_$region"} {
    [output_net $tap] rename lclk_$region
  }
  dict set trunks $region $trunk
  dict set taps $region $tap
  puts [format "clock: %-5s trunk %-22s %4d sinks, tap at %7.2f %7.2f um" $region [$trunk getName] $count $x $y]
}

# Route the trunks wide and with double spacing on the thick layers. The layers' width table skips
# double width, and the router would draw such wires at the least width, so they take its next step.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
dict for {region trunk} $trunks {
  assign_ndr -ndr clock_trunk -net [$trunk getName]
}

# Legalize the root cells and taps, then hold them in place
detailed_placement
foreach inst [concat [dict values $root_cells] [dict values $taps]] {
  $inst setPlacementStatus FIRM
}

# Take the memories' clock gates off the trees; they are hung on the register trees once built.
# Each gate stands at its memory's clock pin and drives that pin alone.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock: [pin_name $iterm] is not driven by a memory clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend memory_gates [list $gate [$gate_clock getNet] $iterm]
    $gate_clock disconnect
    $gate swapMaster [$db findMaster $memory_gate_cell]
    lassign [$iterm getAvgXY] found px py
    $gate setLocation [expr {round($px)}] [expr {round($py)}]
    $gate setPlacementStatus PLACED
  }
}
puts "clock: [llength $memory_gates] memory clock gates taken off the trees"

# Build the leaf trees under each tap, and the fclk and rclk trees from their pins.
# The clock wire estimate takes M5, which the leaves use; the platform's figure is far too resistive.
set tap_nets {}
dict for {region tap} $taps {
  lappend tap_nets [[output_net $tap] getName]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [concat $tap_nets fclk rclk] -buf_list $tree_cells -root_buf [lindex $tree_cells 0] \
  -max_skew $tree_skew -apply_ndr none

# Hang the memory gates of each tree on a memory tap beside that tree's tap, fed from its trunk. The
# long wires to the memories then load no register's clock, and the memories are clocked ahead of
# their registers, which pays for their long hold times from the slack that their setup paths have
# to spare. Delay cells set the lead further down.
set tap_of_net {}
dict for {region tap} $taps {
  dict set tap_of_net [[output_net $tap] getName] $tap
}
set memory_taps {}
set hung_gates {}
foreach entry $memory_gates {
  lassign $entry gate net iterm
  set tree [$net getName]
  if {![dict exists $memory_taps $tree]} {
    if {[dict exists $tap_of_net $tree]} {
      set tap [dict get $tap_of_net $tree]
      set trunk [[$tap findITerm A] getNet]
      lassign [$tap getLocation] tx ty
    } else {
      set trunk $net
      set pin_box [[$block findBTerm $tree] getBBox]
      set tx [$pin_box xMin]
      set ty [$pin_box yMin]
    }
    set memory_net [odb::dbNet_create $block ${tree}_memories]
    $memory_net setSigType CLOCK
    set memory_tap [odb::dbInst_create $block [$db findMaster $root_cell] ${tree}_memory_tap]
    $memory_tap setLocation $tx $ty
    $memory_tap setPlacementStatus PLACED
    [$memory_tap findITerm A] connect $trunk
    [$memory_tap findITerm Y] connect $memory_net
    dict set memory_taps $tree $memory_net
  }
  [$gate findITerm CLK] connect [dict get $memory_taps $tree]
  lappend hung_gates [list $gate $net $iterm]
}
global_connect
puts "clock: [llength $hung_gates] memory clock gates hung on [dict size $memory_taps] memory taps"

# Time with the built trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the lclk branches to the latest one
lassign [balance_branches $delay_cell $delay_step 1] means delay_cells

# Bring each memory's clock to its lead ahead of the mean of its tree's registers
dict for {region tap} $taps {
  dict set region_of_net [[output_net $tap] getName] $region
}
dict set means fclk [branch_mean [$block findNet fclk] fclk]
foreach entry $hung_gates {
  lassign $entry gate net iterm
  set clock lclk
  if {[dict exists $region_of_net [$net getName]]} {
    set region [dict get $region_of_net [$net getName]]
  } else {
    set region [set clock [$net getName]]
  }
  set target [expr {[dict get $means $region] - $macro_lead}]
  set added 0
  lassign [$gate getLocation] x y
  regsub -all {[^A-Za-z0-9_]} [$gate getName] _ stem
  while {$target - [clock_arrival $iterm $clock] > $delay_step / 2 && $added < 16} {
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [pin_name [clock_input $gate]]] \
      -location [list [um $x] [um $y]] -buffer_name ${stem}_delay -net_name ${stem}_delay]
    incr added
    named [$block findInst [get_full_name $delay]] ${stem}_delay$added Y ${stem}_delayed$added
    estimate_parasitics -placement
  }
  incr delay_cells $added
  set arrival [clock_arrival $iterm $clock]
  puts [format "clock: %-44s %.1f ps, %.1f ps ahead of its registers, %d delay cells" \
    [pin_name $iterm] $arrival [expr {[dict get $means $region] - $arrival}] $added]
}

# Legalize the new cells, and keep repairs off the trees, which are balanced by hand
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [get_pins [pin_name $iterm]]
    }
  }
  if {$output eq "" || ![sta::is_clock $output]} continue
  if {[string match lclk_* [$inst getName]] || [string match u_gate_*.u_icg [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [get_cells [$inst getName]]
  incr held
}
dict for {region trunk} $trunks {
  set_dont_touch [get_nets [$trunk getName]]
}
puts "clock: $held cells of the trees kept from repair"
puts "clock: $delay_cells delay cells balance the branches and memories"

# Read the constraints again: port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Free scan_en for the repair, so the shift paths from QN to SI get their hold repair too
unset_case_analysis [get_ports scan_en]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
improve_placement -random_seed $place_seed

# Add spare groups where the repair moved or added cells out of reach of one
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
check_placement -verbose
connect_supplies

# Report the trees and timing after repair
estimate_parasitics -placement
report_clock_latency -scenes slow > $out/cts.latency.rpt
report_clock_skew -scenes slow >> $out/cts.latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/cts.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} >> $out/cts.timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/cts.limits.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

save_checkpoint cts
