# Last repair, fill and final checks of srio_port

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
open_checkpoint route_detail 0
set_dont_use $dont_use_cells

# Settings of the last repair
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 20
set hold_margin 10
set setup_margin 25

# Time the routed wires: extract first, so that port budgets count from the mean arrival on them,
# and leave scan_en free so that the repair keeps the shift paths' hold. The timer takes the
# extraction only through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route_detail.spef
read_spef $out/route_detail.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
puts "finish: timing on the extracted wires before the last repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Balance the lclk branches again on the extracted wires, which the estimates before routing
# only approach, then repair setup and hold, and route the changes
global_route -start_incremental
lassign [balance_branches $delay_cell $delay_step 0] means delay_cells
puts "finish: $delay_cells delay cells added to the lclk branches"
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out/finish.drc.rpt -verbose 1

# Repair setup again on the extracted wires of that route, to the release's margin of 15 ps at SS
# plus 10 ps. The first repair saw the new delay cells and its own changes only through estimates,
# and in release 1.2 the extraction after it read up to 27 ps below the extraction before it. The
# repair stops at its margin, and sign-off's extraction reads about 3 ps below the flow's, so a
# margin of 15 ps left the one-cycle CRC-16 path at the release's bar.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/finish_round.spef
read_spef $out/finish_round.spef
puts "finish: timing on the extracted wires of the first repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out/finish_round.drc.rpt -verbose 1

save_checkpoint finish
