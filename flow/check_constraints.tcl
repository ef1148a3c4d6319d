# Constraint check of a placed checkpoint in one mode

source [file join [file dirname [info script]] load.tcl]
set mode $::env(CHECK_MODE)
read_db $out/place_global.odb

# Read the mode's constraints; any warning means a name that matches nothing or a command that failed
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR) } $messages]} {
  error "constraints: $mode mode reads with warnings"
}

# List the endpoints that this mode leaves unconstrained
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.$mode.rpt
set open_ends {}
set file [open $out/unconstrained.$mode.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend open_ends $endpoint
  }
}
close $file
puts "constraints: $mode mode leaves [llength $open_ends] endpoints unconstrained"

# An endpoint fails only if every mode leaves it unconstrained, as an idle clock in one mode is timed in another
if {[info exists ::env(CHECK_OTHER)] && $::env(CHECK_OTHER) ne ""} {
  set file [open $out/unconstrained.$::env(CHECK_OTHER).list]
  foreach endpoint [split [string trim [read $file]] \n] {
    set open_elsewhere($endpoint) 0
  }
  close $file
  set never {}
  foreach endpoint $open_ends {
    if {[info exists open_elsewhere($endpoint)]} {
      lappend never $endpoint
    }
  }
  if {[llength $never]} {
    puts "constraints: unconstrained in every mode: [lrange $never 0 19]"
    error "constraints: [llength $never] endpoints are timed in no mode"
  }
  puts "constraints: every endpoint is timed in some mode"
}
set file [open $out/unconstrained.$mode.list w]
puts $file [join $open_ends \n]
close $file
