# Setup slack of the flops of each control unit

source flow/settings.tcl
define_corners slow
foreach file [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $file
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/srio_port.func.sdc
set_propagated_clock [all_clocks]
puts "unit slack: [file tail $::env(CHECK_DEF)] with [file tail $::env(SLACK_SPEF)], slow corner"

# Worst setup slack at the data pin of each flop, by unit; a control flop with less slack than a
# spare gate with no wire and the margin (ps) takes no metal fix
set metal_fix_least 35.0
set base_only {}
array set slacks {}
set table [open $::env(SLACK_TABLE) w]
puts $table "unit\tregister\tslack_ps\tfix\tstart"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string first $spare_prefix $name] == 0} continue
  set unit other
  foreach {candidate prefix} $spare_units {
    if {[string first $prefix $name] == 0} {
      set unit $candidate
      break
    }
  }
  set pin [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\]} $name]/D"]
  if {$pin eq ""} {
    puts "FAIL unit slack: no data pin on $name"
    exit 1
  }
  set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
  if {$slack > 1e6} continue
  lappend slacks($unit) $slack
  if {$unit eq "other"} continue
  if {$slack < $metal_fix_least} {
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set start [get_full_name [get_property $path startpoint]]
    lappend base_only [format "%-16s %8.1f  %s -> %s" $unit $slack $start [get_full_name $pin]]
    puts $table [format "%s\t%s\t%.1f\tbase\t%s" $unit $name $slack $start]
  } else {
    puts $table [format "%s\t%s\t%.1f\tmetal\t-" $unit $name $slack]
  }
}
close $table

# Percentiles of each unit, in ps
puts [format "%-16s %6s %8s %8s %8s %8s %8s" unit flops worst "1%" "10%" "25%" median]
foreach unit [concat [dict keys $spare_units] other] {
  if {![info exists slacks($unit)]} {
    puts "FAIL unit slack: no timed flop in $unit"
    exit 1
  }
  set values [lsort -real $slacks($unit)]
  set count [llength $values]
  set row [list $unit $count]
  foreach share {0 0.01 0.10 0.25 0.50} {
    lappend row [lindex $values [expr {min($count - 1, int($share * $count))}]]
  }
  puts [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
puts "control flops with less than $metal_fix_least ps, which take no metal fix: [llength $base_only] (unit, slack, worst path)"
foreach line [lsort $base_only] {
  puts "  $line"
}
puts "PASS unit slack: every unit timed"
