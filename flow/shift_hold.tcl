# Shift hold after the flavour swap

source [file join [file dirname [info script]] load.tcl]
open_checkpoint finish 0
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set hold_margin 10

# Apply the flavour swaps chosen on the extracted wires. Each twin has its cell's footprint and pins,
# so no wire changes.
set file [open $out/vt_swap.tsv]
gets $file header
set swaps 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "shift hold: $name is not a $from in the routed database"
  }
  $inst swapMaster [$db findMaster $to]
  incr swaps
}
close $file
puts "shift hold: $swaps cells change flavour"

# Worst hold at FF and its misses
proc report_hold {mode} {
  set misses [llength [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  puts [format "shift hold: %s hold WNS %.1f ps at FF, %d misses" $mode $hold $misses]
  return $hold
}

# Time shift on the swap stage's extraction, which still holds since no wire changed. The swap was
# judged in functional mode alone, and a slower flop can ask more hold at its scan input.
read_spef $out/vt_swap.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
report_hold shift
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/shift_hold.before.rpt

# Repair the shift hold misses and route the changes. The scan inputs' nets carry shift paths alone,
# so their hold buffers cost no functional setup. Ends that meet the margin get no padding, which the
# repair would otherwise add for coupling at ends that the earlier stages already repaired.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out/shift_hold.drc.rpt -verbose 1
connect_supplies
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "shift hold: $added hold buffers added"
save_checkpoint shift_hold

# Check both modes on the extraction of that route: shift hold first, then the functional
# constraints, which replace the shift mode's. Shift setup is left to sign-off, because this timer
# times the scan enables under case analysis as endpoints of the crossing bounds.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/shift_hold.spef
read_spef $out/shift_hold.spef
set failures {}
set shift_hold [report_hold shift]
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/shift_hold.timing.rpt
read_sdc -mode func $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set func_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "shift hold: func setup WNS %.1f ps at SS" $func_setup]
set func_hold [report_hold func]
report_checks -path_delay max -scenes slow -group_path_count 5 >> $out/shift_hold.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out/shift_hold.timing.rpt
foreach {name slack} [list "shift hold" $shift_hold "functional setup" $func_setup "functional hold" $func_hold] {
  if {$slack < 0} {
    lappend failures [format "%s %.1f ps" $name $slack]
  }
}
if {[llength $failures]} {
  error "shift hold: negative slack after the repair: [join $failures {, }]"
}
puts "shift hold: shift hold, functional setup and functional hold met"
