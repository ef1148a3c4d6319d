# Global placement of srio_port

source [file join [file dirname [info script]] load.tcl]
open_checkpoint scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Place for wire length first, so the scan chains can follow the placement
global_placement -density $place_density -random_seed $place_seed

# Stitch the chains by location, then buffer the ports
source [file join [file dirname [info script]] scan_stitch.tcl]
buffer_ports -buffer_cell $port_buffer

# Place again, driven by timing, from where the cells stand
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# Spare cells on their grid, outside the chains
source [file join [file dirname [info script]] spares.tcl]

# Stop on supply pins off the grid
connect_supplies

# Report timing and area
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -scenes slow > $out/place_global.timing.rpt
report_design_area

save_checkpoint place_global

# Write the netlist that continuous integration proves against the RTL
write_verilog $out/place_global.v
