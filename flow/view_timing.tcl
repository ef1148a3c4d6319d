# Timing view of srio_port at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads
set out $::env(LAYOUT_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW)
set work $::env(VIEWS_WORK_DIR)
file mkdir $work

# Read this corner alone: with several loaded, every view would take the slow clock-to-output
set corner_names {slow SS typical TT fast FF}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [concat [corner_libs [dict get $corner_names $corner]] $macro_libs] {
  read_liberty $file
}
read_db $out/final.odb
source $platform_dir/setRC.tcl
read_spef $views/$design.$corner.spef

# Copy the functional constraints without their driving cells, which the model would count into
# every arc from an input
foreach name [list $design.func.sdc $design.common.sdc] {
  set source [open constraints/$name]
  set copy [open $work/$name w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $work/$design.func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
puts "views: wrote $views/$design.$corner.lib"
