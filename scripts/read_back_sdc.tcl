# Read-back of the constraints of srio_port in one mode

source flow/settings.tcl
set mode $::env(READ_BACK_MODE)
set views $::env(READ_BACK_DIR)
set sdc_file $views/$design.$mode.sdc
set spec_clocks {fclk lclk rclk}
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures sdc_file
  if {$failures} {
    puts "FAIL read-back sdc: $failures checks failed on [file tail $sdc_file]"
    exit 1
  }
  puts "PASS read-back sdc: [file tail $sdc_file] reads alone on the hand-off netlist and parasitics"
}

# Check that the file stands alone: no command that reads a file, and no path
set file [open $sdc_file]
set text [read $file]
close $file
regsub -all {\\\n} $text { } text
set outside {}
foreach line [split $text \n] {
  if {[regexp {^\s*(source|read_\w+|load|package|namespace)\s} $line] || [regexp {(^|\s|\{)(/|\./|\.\./)\w} $line]} {
    lappend outside [string range [string trim $line] 0 80]
  }
}
verdict sdc/standalone [expr {[llength $outside] == 0 && [string length $text] > 0}] \
  [expr {[llength $outside] ? [lrange $outside 0 2] : "[llength [split $text \n]] lines, none reads a file or names a path"}]

# Read the netlist and its parasitics with the kit's slow corner. The kit's Liberty puts timing
# groups on some output pins, which the reader reports and skips.
suppress_msg 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
puts "read-back: linking $design.v"
read_verilog $views/$design.v
link_design $design
puts "read-back: reading $design.slow.spef"
read_spef $views/$design.slow.spef

# Read the constraints, keeping every message
puts "read-back: reading [file tail $sdc_file]"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} error]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
set messages [regexp -all -line -inline {^(Warning|Error).*$} $sdc_report]
if {$failed} {
  lappend messages [expr {[string match "Error*" $error] ? $error : "Error: $error"}]
}
verdict sdc/read [expr {[llength $messages] == 0}] \
  [expr {[llength $messages] ? [lrange $messages 0 2] : "read without a message"}]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
verdict sdc/clocks [expr {$clocks eq $spec_clocks}] "clocks $clocks"

# Run the timer's check of the constraints and return the names under each of its warnings
proc setup_warnings {} {
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose} error]
  set report [sta::redirect_string_end]
  if {$failed} {
    puts "Error: $error"
    return [list error [list $error]]
  }
  set warnings {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> - section]} {
      puts $line
      dict set warnings $section {}
    } elseif {[string trim $line] ne ""} {
      dict lappend warnings $section [string trim $line]
    }
  }
  return $warnings
}

# Keep the warnings that no rule explains: an input without a delay is explained where a maximum
# delay from the port bounds it, and an unclocked register where it is a spare flop, whose clock
# pin is tied low until a fix uses it
proc unexplained {warnings} {
  global bounded spare_prefix
  set found {}
  dict for {section names} $warnings {
    foreach name $names {
      if {[string match "input port* missing set_input_delay" $section] && $name in $bounded} continue
      if {[string match "unclocked register*" $section] && [string first $spare_prefix $name] == 0} continue
      lappend found "$section: $name"
    }
  }
  return $found
}

set bounded {}
foreach command [split $text \n] {
  if {[regexp {^\s*set_max_delay\s.*-from\s+(.*)$} $command -> from] && ![string match {*get_pins*} $from]} {
    foreach {- name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend bounded $name
    }
  }
}
set as_read [unexplained [setup_warnings]]

# Find the clock gates whose plain CLK to GCLK arc a constant disables. The kit's gate has a
# conditional falling arc whose condition a held scan enable makes true, and the timer then drops
# the plain arc, so the gated flops see no rising edge.
set cut_gates {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  sta::redirect_string_begin
  report_edges -from [get_pins $name/CLK] -to [get_pins $name/GCLK]
  set edges [sta::redirect_string_end]
  foreach block [lrange [split [string map {"CLK -> GCLK" \x01} $edges] \x01] 1 end] {
    if {![string match "*Condition:*" $block] && [string match "*Disabled by constant*" $block]} {
      lappend cut_gates $name
    }
  }
}
verdict sdc/gates [expr {[llength $cut_gates] == 0}] [expr {[llength $cut_gates] ? \
  "[llength $cut_gates] clock gates pass no rising edge under the case values: [lrange $cut_gates 0 5]" : \
  "every clock gate passes both edges"}]
verdict sdc/constrained [expr {[llength $as_read] == 0}] [expr {[llength $as_read] ? [lrange $as_read 0 5] : \
  "every endpoint constrained, inputs without a delay only where a maximum delay bounds them ([join [lsort -unique $bounded] {, }])"}]

# Report the worst paths of each group
report_checks -path_delay max -format end
report_checks -path_delay min -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

finish
