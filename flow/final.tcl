# Fill and final checks of srio_port

source [file join [file dirname [info script]] load.tcl]
open_checkpoint shift_hold 0
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Fill every gap in the rows; decap cells are left out, as they can break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $fill_cells
connect_supplies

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
puts "final: $markers design rule markers, $antennas antenna violations"

# Write the layout before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/final.v
puts "final: wrote $out/final.odb, $out/final.def and $out/final.v"

# Report timing on the extracted wires: setup at the slow corner, hold at both
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/final.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out/final.timing.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 >> $out/final.timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/final.limits.rpt
report_clock_latency -scenes slow > $out/final.latency.rpt
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area
