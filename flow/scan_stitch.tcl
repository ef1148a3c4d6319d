# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains 0 to 7 shift on lclk, 8 and 9 on fclk, 10 and 11 on rclk
set chain_clocks {lclk lclk lclk lclk lclk lclk lclk lclk fclk fclk rclk rclk}

# Trace a clock pin back through clock gates and buffers to its clock port
proc clock_port {net} {
  global clock_port_of
  set start [$net getName]
  if {[info exists clock_port_of($start)]} {
    return $clock_port_of($start)
  }
  set port ""
  for {set depth 0} {$depth < 32 && $port eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set source ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
        break
      }
    }
    if {$source eq ""} break
    set net $source
  }
  set clock_port_of($start) $port
  return $port
}

# Sort the scan flops of each clock by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {lclk fclk rclk}} {
    error "scan: [$inst getName] is clocked from '$port', not a functional clock"
  }
  set location [$inst getLocation]
  dict lappend flops $port [list [lindex $location 0] [lindex $location 1] $inst]
}

# Order a domain's flops as a serpentine over horizontal bands, so neighbours in a chain sit close
set band [expr {round(5.4 * $dbu)}]
proc serpentine {entries band} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 1] / $band}] $entry
  }
  set ordered {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$row % 2} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
  }
  return $ordered
}

# Net on a pin, made if the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Cut each domain's order into its chains and stitch them QN to SI, from scan_in to scan_out
set stitched 0
dict for {clock entries} $flops {
  set chains [lsearch -all $chain_clocks $clock]
  set ordered [serpentine $entries $band]
  set count [llength $ordered]
  set share [expr {double($count) / [llength $chains]}]
  set part 0
  foreach chain $chains {
    set members [lrange $ordered [expr {round($part * $share)}] [expr {round(($part + 1) * $share) - 1}]]
    incr part

    # Start each chain at its end nearer the scan pins on the left edge
    if {[lindex $members end 0] < [lindex $members 0 0]} {
      set members [lreverse $members]
    }
    set cells [lmap entry $members { lindex $entry 2 }]

    # End no chain on a synchronizer's first stage, whose output may be metastable
    while {[string match *stage1_q* [[lindex $cells end] getName]]} {
      set cells [linsert [lrange $cells 0 end-1] 0 [lindex $cells end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach cell $cells {
      [$cell findITerm SI] connect $previous
      set previous [net_of [$cell findITerm QN] "[$cell getName]_scan"]
    }

    # Take scan_out off its tie cell and onto the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: chain $chain on $clock, [llength $cells] flops, last [[lindex $cells end] getName]"
    incr stitched [llength $cells]
  }
}
puts "scan: $stitched flops in [llength $chain_clocks] chains"
