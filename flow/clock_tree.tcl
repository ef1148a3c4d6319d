# Clock tree procedures

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu_of {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pin name as the timer knows it
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock input of a tree cell or gate
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no clock input"
}

# Give an inserted buffer and its new net the exact names asked for, as insertion numbers them.
# A net never takes its cell's name, which a Verilog netlist could not hold.
proc named {inst name pin net_name} {
  $inst rename $name
  [[$inst findITerm $pin] getNet] rename $net_name
  return $inst
}

# Sinks below a net, through the buffers and clock gates of the tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        lappend nets [output_net $inst]
      }
    }
  }
  return $sinks
}

# Arrival of a clock's rising edge at a pin of the slow corner, midway between early and late
proc clock_arrival {iterm clock} {
  set pin [get_pins [pin_name $iterm]]
  sta::with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "clock: [pin_name $iterm] is not clocked by $clock"
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival of the registers below a net
proc branch_mean {net clock} {
  set sum 0.0
  set count 0
  foreach iterm [tree_sinks $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [clock_arrival $iterm $clock]}]
    incr count
  }
  if {$count == 0} {
    error "clock: no register below [$net getName]"
  }
  return [expr {$sum / $count}]
}

# Root cells of the lclk branches: the regional gates and the ungated branch's root buffer
proc branch_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach region {rx queue asm tx win} {
    dict set roots $region [$block findInst u_gate_$region.u_icg]
  }
  dict set roots core [$block findInst lclk_core_root]
  dict for {region root} $roots {
    if {$root eq "NULL"} {
      error "clock: no root cell for the $region branch"
    }
  }
  return $roots
}

# Put delay cells ahead of a cell's clock input until its registers reach the target mean
proc delay_to {inst clock target cell step refresh} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set net [output_net $inst]
  set mean [branch_mean $net $clock]
  set added 0
  unset_dont_touch [get_cells [$inst getName]]
  while {$target - $mean > $step / 2 && $added < 16} {
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
    set index 1
    while {[$block findInst ${stem}_delay$index] ne "NULL"} {
      incr index
    }
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name [clock_input $inst]]] \
      -location [list [um $x] [um $y]] -buffer_name ${stem}_delay -net_name ${stem}_delay]
    named [$block findInst [get_full_name $delay]] ${stem}_delay$index Y ${stem}_delayed$index
    incr added
    if {$refresh} {
      estimate_parasitics -placement
    }
    set mean [branch_mean $net $clock]
    set_dont_touch [get_cells ${stem}_delay$index]
  }
  set_dont_touch [get_cells [$inst getName]]
  return [list $mean $added]
}

# Delay cell right ahead of a cell's clock input, if there is one
proc delay_ahead {inst} {
  regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ${stem}_delay* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

# Balance the branches of lclk. A branch that stands out late first gives up delay cells of its own;
# then every early branch gets delay cells ahead of its root cell, so a gate's clock pin moves later
# too and its enable gains the same time.
proc balance_branches {cell step refresh} {
  set roots [branch_roots]
  set means {}
  dict for {region root} $roots {
    dict set means $region [branch_mean [output_net $root] lclk]
  }
  set removed 0
  while {1} {
    set ranked [lsort -real -decreasing -stride 2 -index 1 $means]
    lassign $ranked latest latest_mean second second_mean
    set delay [delay_ahead [dict get $roots $latest]]
    if {$latest_mean - $second_mean <= $step / 2 || $delay eq "NULL"} break
    # Name exactly one cell: remove_buffers with an empty list strips every buffer, the trees too
    set cells [get_cells [$delay getName]]
    if {[llength $cells] != 1} {
      error "clock: delay cell [$delay getName] not found"
    }
    unset_dont_touch $cells
    remove_buffers $cells
    incr removed
    if {$refresh} {
      estimate_parasitics -placement
    }
    dict set means $latest [branch_mean [output_net [dict get $roots $latest]] lclk]
  }
  if {$removed} {
    puts "clock: $removed delay cells taken off the latest branch"
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "clock: balancing the lclk branches to %.1f ps" $target]
  set total 0
  dict for {region root} $roots {
    lassign [delay_to $root lclk $target $cell $step $refresh] mean added
    dict set means $region $mean
    incr total $added
    puts [format "clock: %-5s branch mean %.1f ps after %d more delay cells" $region $mean $added]
  }
  return [list $means $total]
}
