# Hand-off views of srio_port: abstract, parasitics and constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads
set out $::env(LAYOUT_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [concat $slow_libs $macro_libs] {
  read_liberty $file
}
read_db $out/final.odb
source $platform_dir/setRC.tcl

# Write the abstract, and the parasitics once for each corner. The platform has one set of
# extraction rules, so the three files hold the same extraction.
if {$view eq "abstract"} {
  write_abstract_lef $views/$design.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {slow typical fast} {
    write_spef $views/$design.$corner.spef
  }
  puts "views: wrote $views/$design.lef and the parasitics of each corner"
  exit
}

# Write the constraints of one mode as read on the final layout, with the reference pins resolved
read_spef $views/$design.slow.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$view.sdc
set_propagated_clock [all_clocks]
write_sdc $views/$design.$view.sdc
puts "views: wrote $views/$design.$view.sdc"
