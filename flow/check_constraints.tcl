# Constraint check of a placed netlist in one mode

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(CHECK_MODE)
set out $::env(LAYOUT_DIR)
set reports $::env(CHECK_DIR)

# Read the slow corner and the placed netlist. The kit's Liberty puts timing groups on some output
# pins and repeats the memories' libraries, which the reader reports and skips.
suppress_msg 1111 1140 1212
foreach file [concat $slow_libs $macro_libs] {
  read_liberty $file
}
read_verilog $out/place_global.v
link_design $design

# Read the mode's constraints; any warning means a name that matches nothing or a command that failed
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {$failed} {
  lappend warnings $error
}
if {[llength $warnings]} {
  error "constraints: $mode mode reads with [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# List the endpoints that this mode leaves unconstrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set file [open $reports/unconstrained.$mode.rpt w]
puts -nonewline $file $report
close $file
set open_ends {}
foreach line [split $report \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend open_ends [string map {\\ {}} $endpoint]
  }
}
puts "constraints: $mode mode leaves [llength $open_ends] endpoints unconstrained"

# Fail on a register pin that the mode must time and leaves unconstrained: every data input in
# functional mode, every scan input in shift. Spare flops are left out, since their clocks are tied
# low until a fix uses one.
set required_pin [dict get {func D shift SI} $mode]
set required {}
foreach register [all_registers -edge_triggered -cells] {
  set name [string map {\\ {}} [get_full_name $register]]
  if {[string first $spare_prefix $name] == 0} continue
  if {[get_pins -quiet -of_objects $register -filter "lib_pin_name == $required_pin"] ne ""} {
    dict set required $name/$required_pin 1
  }
}
set missed {}
foreach endpoint $open_ends {
  if {[dict exists $required $endpoint]} {
    lappend missed $endpoint
  }
}
puts "constraints: $mode mode must time the $required_pin pins of [dict size $required] registers, [llength $missed] of them unconstrained"
if {[llength $missed]} {
  puts "constraints: unconstrained $required_pin pins in $mode mode: [lrange $missed 0 19]"
  error "constraints: $mode mode leaves [llength $missed] $required_pin pins unconstrained"
}

# Fail on any endpoint that no mode times, as an idle clock in one mode is timed in another
if {[info exists ::env(CHECK_OTHER)] && $::env(CHECK_OTHER) ne ""} {
  set file [open $reports/unconstrained.$::env(CHECK_OTHER).list]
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
set file [open $reports/unconstrained.$mode.list w]
puts $file [join $open_ends \n]
close $file
puts "PASS constraints: $mode mode"
