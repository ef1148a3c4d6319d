# Libraries and checkpoints

source [file join [file dirname [info script]] settings.tcl]

set out $::env(LAYOUT_DIR)
set_thread_count $num_threads

# Read the slow corner for setup and the fast one for hold
define_corners slow fast
foreach file [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $file
}
foreach file [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $file
}

# Open a checkpoint with its constraints and wire values
proc open_checkpoint {name {constraints 1}} {
  global out platform_dir
  read_db $out/$name.odb
  if {$constraints} {
    read_sdc $::env(SDC_FUNC)
  }
  source $platform_dir/setRC.tcl

  # M8 and M9 carry no resistance in the platform, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Join the supply pins of added cells, then stop on any supply pin off its net
proc connect_supplies {} {
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "supply: $loose supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

# Write a checkpoint as database and DEF
proc save_checkpoint {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  puts "flow: wrote $out/$name.odb and $out/$name.def"
}
