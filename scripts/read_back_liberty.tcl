# Read-back of the timing models of srio_port

set design srio_port
set corners {slow typical fast}
set views $::env(READ_BACK_DIR)
set work $::env(READ_BACK_WORK)
file mkdir $work
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures views
  if {$failures} {
    puts "FAIL read-back liberty: $failures checks failed on the models in $views"
    exit 1
  }
  puts "PASS read-back liberty: the three models read, link and time in the timer"
}

# Join the lines of a file that end in a backslash, as write_sdc breaks long commands
proc sdc_commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {\\\n} $text { } text
  return [split $text \n]
}

# Read each corner's model into a corner of its own
define_corners {*}$corners
foreach corner $corners {
  puts "read-back: reading $design.$corner.lib"
  read_liberty -corner $corner $views/$design.$corner.lib
}
foreach corner $corners {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  verdict lib/$corner [expr {[llength $cell] == 1}] "library ${design}_$corner, cell $design"
}

# Take the ports from the netlist's module header: scalars, buses and their bits
set file [open $views/$design.v]
set header ""
while {[gets $file line] >= 0 && ![regexp {^\s*$} $line]} {
  append header $line \n
}
while {[gets $file line] >= 0 && [regexp {^\s*(input|output|inout)\s} $line]} {
  append header $line \n
}
close $file
set ports {}
set names {}
foreach line [split $header \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
    lappend ports $name
    lappend names $name
    if {$range ne ""} {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    }
  }
}
set names [lsort $names]
foreach corner $corners {
  set pins [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {get_name $pin}]]
  verdict lib/$corner/pins [expr {[llength $names] > 0 && $pins eq $names}] \
    "[llength $pins] pins and buses in the model, [llength $names] ports and bits in the netlist"
}

# Instantiate the model in a top with the netlist's ports
regsub "^module $design " $header "module ${design}_model " wrapper
append wrapper " $design u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);\nendmodule\n"
set file [open $work/${design}_model.v w]
puts $file $wrapper
close $file
read_verilog $work/${design}_model.v
link_design ${design}_model
verdict lib/link [expr {[llength [get_cells -quiet u_block]] == 1}] "${design}_model holds one instance of the model"

# Constrain the top with the functional mode's clocks and port budgets, without the reference pins
# and exceptions, which name the block's own flops, and without driving cells, which the model leaves out
set kept {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay set_load set_case_analysis}
set file [open $work/${design}_model.sdc w]
set lines 0
foreach command [sdc_commands $views/$design.func.sdc] {
  if {[lindex [split [string trim $command]] 0] in $kept} {
    regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
    puts $file $command
    incr lines
  }
}
close $file
puts "read-back: $lines port constraints of the functional mode"
read_sdc $work/${design}_model.sdc

# Check the constraints: every port timed, but the resets, which the block bounds by a maximum delay
set resets [lsort [lmap port [get_ports -quiet *rst_n] {get_name $port}]]
sta::redirect_string_begin
set failed [catch {check_setup -verbose} error]
set setup_report [sta::redirect_string_end]
if {$failed} {
  append setup_report "Error: $error\n"
}
puts -nonewline $setup_report
set unexplained {}
set section ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> - section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set reset [expr {[lindex [split $name /] end] in $resets}]
  set known [expr {[string match "input port* missing set_input_delay" $section] || [string match "unconstrained endpoint*" $section]}]
  if {!($reset && $known)} {
    lappend unexplained "$section: $name"
  }
}
verdict lib/constraints [expr {[llength $unexplained] == 0}] [expr {[llength $unexplained] ? [lrange $unexplained 0 5] : \
  "every port constrained but the resets ([join $resets {, }]), which the block bounds by a maximum delay from the port"}]

# Time the top at each corner, then follow the slow corner's worst setup path through the others.
# The budgets count here from the clock at the model's pins, not from the mean arrival at the block's
# flops, so the inputs' minimum delay of zero shows as hold violations of about the insertion delay.
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end
  report_checks -path_delay min -scenes $corner -format end
}
set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} {
  verdict lib/corners 0 "no timed path through the model"
  finish
}
set endpoint [get_property [lindex $worst 0] endpoint]
set arrivals {}
foreach corner $corners {
  set path [find_timing_paths -path_delay max -scenes $corner -to $endpoint]
  set points [get_property [lindex $path 0] points]
  dict set arrivals $corner [get_property [lindex $points end] arrival]
}
puts "read-back: arrivals at [get_full_name $endpoint]: [join [lmap {corner arrival} $arrivals {format "%s %.1f ps" $corner $arrival}] {, }]"
verdict lib/corners [expr {[dict get $arrivals slow] > [dict get $arrivals typical] && [dict get $arrivals typical] > [dict get $arrivals fast]}] \
  "the slow model is the slowest and the fast the fastest on the worst setup path"

finish
