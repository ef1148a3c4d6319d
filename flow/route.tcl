# Routing of srio_port

source [file join [file dirname [info script]] load.tcl]
open_checkpoint cts 0
set_dont_use $dont_use_cells

# Route settings
set trunk_layers M6-M7
set layer_adjustment 0.1
set trunk_layer_adjustment 0.1
set hold_margin 10
set worst_slack_at_global_route -40

# Overflow left by a global route, from its congestion summary
proc route_globally {} {
  global out
  file delete -force $out/route_global.congestion.rpt
  utl::redirectStringBegin
  global_route -congestion_report_file $out/route_global.congestion.rpt -allow_congestion -congestion_iterations 100 -verbose
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set overflow -1
  foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  if {$overflow < 0} {
    error "route: no congestion summary from the global route"
  }
  return $overflow
}

# Route globally: signals on M2 to M7, clock nets above the leaves on M6 and M7
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Keep less in reserve on M6 and M7, whose straps already take a third of their tracks
set_global_routing_layer_adjustment $trunk_layers $trunk_layer_adjustment

# Keep no reserve on M5, whose vertical tracks beside the notch's right edge carry every net that
# leaves the corner block downwards: the gcell at the notch corner, half inside the notch, has
# three of them, and in two of five layouts of release 1.2 four nets met there
set_global_routing_layer_adjustment M5 0.0
set overflow [route_globally]
puts "route: first global route with overflow $overflow"

# Read the constraints on the global routes, so that port budgets count from the mean arrival on
# these wires, and leave scan_en free so that repairs keep the shift paths' hold
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Report timing on the global routes before repair
puts "route: timing on the global routes before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold on the global routes, then route globally again
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
set overflow [route_globally]

# Decoupling cells in the free sites, which the detailed route then sees
source [file join [file dirname [info script]] decaps.tcl]
connect_supplies

# Judge the global routes before the detailed route: no overflow, setup nearly met
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/route_global.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $out/route_global.timing.rpt
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global routes with overflow %d, setup WNS %.1f ps, hold WNS %.1f ps" $overflow $worst $hold_worst]
report_tns -max -digits 1
report_design_area
set antennas [check_antennas -report_file $out/route_global.antenna.rpt]
puts "route: $antennas antenna violations on the global routes"
save_checkpoint route_global
if {$overflow > 0} {
  error "route: global routes overflow by $overflow tracks; see $out/route_global.congestion.rpt"
}
if {$worst < $worst_slack_at_global_route} {
  error "route: setup WNS $worst ps at global route is below $worst_slack_at_global_route ps"
}

# Route in detail
detailed_route -output_drc $out/route_detail.drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/route_detail.antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
save_checkpoint route_detail
