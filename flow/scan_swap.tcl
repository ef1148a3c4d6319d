# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

# Open the grid's checkpoint without constraints, which name the flops about to be replaced
open_checkpoint pdn 0

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Collect the plain flops; those with an asynchronous reset have no scan twin and stay out
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each by its scan twin under the same name, with SE on scan_en and SI left for the stitch.
# The twin has two more pins, so the database cannot swap the master in place.
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
global_connect
puts "scan: [llength $flops] flops swapped to scan flops"

save_checkpoint scan
