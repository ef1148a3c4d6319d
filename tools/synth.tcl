# Synthesis of srio_port

source flow/settings.tcl

set out $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FUNC)
file mkdir $out
set_thread_count $num_threads

# Read libraries, LVT first for units, memories last
read_liberty -dont_use $dont_use_cells {*}$slow_libs
read_liberty {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# Keep every register of the RTL under its own name and polarity
read_rtl -top $design {*}$rtl_files
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the regional clock gates as instantiated
set clock_gates [get_cells u_gate_*/u_icg]
puts "synthesis: [llength $clock_gates] regional clock gates kept"
set_dont_touch $clock_gates

# Synthesize with the inner stages for the equivalence check
synthesize -stages $out/stages
write_netlist -flat -paths $out/$design.synth.v
write_register_record $out/$design.registers.tsv

# Report cells, area and timing
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

# Count cells, flops, logic area and macros by unit, and the SLVT share
set units {}
set slvt 0
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set unit top
  regexp {^(u_[^./]+)[./]} [get_full_name $cell] -> unit
  foreach key {cells flops area macros} {
    if {![dict exists $units $unit $key]} {
      dict set units $unit $key 0
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
    continue
  }
  dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
  dict set units $unit area [expr {[dict get $units $unit area] + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $master]} {
    dict set units $unit flops [expr {[dict get $units $unit flops] + 1}]
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set report [open $out/units.rpt w]
puts $report [format "%-24s %8s %8s %12s %7s" unit cells flops logic_um2 macros]
set sums {cells 0 flops 0 area 0.0 macros 0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $report [format "%-24s %8d %8d %12.1f %7d" $unit [dict get $row cells] [dict get $row flops] [dict get $row area] [dict get $row macros]]
  foreach key {cells flops area macros} {
    dict set sums $key [expr {[dict get $sums $key] + [dict get $row $key]}]
  }
}
puts $report [format "%-24s %8d %8d %12.1f %7d" total [dict get $sums cells] [dict get $sums flops] [dict get $sums area] [dict get $sums macros]]
set share [expr {$total ? double($slvt) / $total : 0.0}]
puts $report [format "SLVT %d of %d standard cells (%.1f%%)" $slvt $total [expr {100 * $share}]]
close $report
puts "synthesis: [format {%d standard cells, %.1f um2 of logic, SLVT %.1f%%} $total [dict get $sums area] [expr {100 * $share}]]"

# Stop on an SLVT share above the limit
if {$share > $slvt_share_limit} {
  puts "synthesis: SLVT share above [expr {100 * $slvt_share_limit}]%"
  exit 1
}
