# Detailed placement of srio_port

source [file join [file dirname [info script]] load.tcl]
open_checkpoint place_global
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Repair slew, capacitance and fanout; scan_en is held by case analysis but still needs its tree
estimate_parasitics -placement
repair_design -case_ports

# Legalize and refine, add spare groups where cells moved away from theirs, then check the
# placement and the supplies
detailed_placement
improve_placement -random_seed $place_seed
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
check_placement -verbose
connect_supplies

# Report placed timing at the slow corner; clocks are still ideal, as no tree is built yet
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/place_detail.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $out/place_detail.endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $out/place_detail.summary.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

save_checkpoint place_detail
