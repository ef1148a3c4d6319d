# Floorplan of srio_port

source [file join [file dirname [info script]] load.tcl]

# Read the netlist and its constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, counting each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Check that the fixed outline still holds the macro rows: four replay macros across the
# transmit arm, three inbound-queue macros up the right edge
set ram [$db findMaster fakeram_256x64]
set regfile [$db findMaster fakeregfile_64x64]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set replay_row [expr {4 * $ram_width + 2 * $macro_channel}]
set fifo_pair [expr {2 * $regfile_width + $fifo_channel}]
set width_for_macros [expr {max($replay_row / $notch_width_share, 2 * ($replay_row + $fifo_pair + $fifo_gap))}]
set height_for_macros [expr {3 * $ram_height + 2 * $macro_gap}]
set width $die_width
set height $die_height
if {$width < $width_for_macros || $height < $height_for_macros} {
  error [format "floorplan: the outline %.2f x %.2f um does not hold the macro rows (%.2f x %.2f um)" \
    $width $height $width_for_macros $height_for_macros]
}
set notch_width [expr {$notch_width_share * $width}]
set notch_height [expr {$notch_height_share * $height}]
set outline [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
set l_area [expr {$width * $height - $notch_width * $notch_height}]
puts [format "floorplan: W %.3f um, H %.3f um, notch %.3f x %.3f um, L area %.1f um2" \
  $width $height $notch_width $notch_height $l_area]
puts [format "floorplan: utilization over the L %.1f%%, starting target %.0f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $l_area}] [expr {100.0 * $target_utilization}]]

# Make the L-shaped die and core with their rows and tracks. The core starts one row above the
# notch, because the grid leaves out a rail that lies on an inner edge of the outline. Beside the
# notch's right edge it starts past the PCS pins there, which lie on M2 and would short to the M2
# inside the flops. The rails then also end clear of the notch's corners, whose keep-out the router
# would otherwise count against them.
set core_notch [expr {$notch_height + $row_height}]
set notch_pin_inset 0.036
set site_width 0.054
set pin_clearance 0.018
set core_notch_right [expr {$notch_width + ceil(($notch_pin_inset + $pin_length + $pin_clearance) / $site_width) * $site_width}]
set core [list $core_notch_right 0 $width 0 $width $height 0 $height 0 $core_notch $core_notch_right $core_notch]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master and instance name, in name order
proc macros_of {master pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set replay [macros_of fakeram_256x64 *u_replay*]
set queues [macros_of fakeram_256x64 *u_iq*]
set outbound_fifo [macros_of fakeregfile_64x64 *u_ofifo*]
set inbound_fifo [macros_of fakeregfile_64x64 *u_ififo*]
foreach {group count} [list replay 4 queues 8 outbound_fifo 2 inbound_fifo 2] {
  if {[llength [set $group]] != $count} {
    error "floorplan: found [llength [set $group]] $group macros, expected $count"
  }
}

# Place a facing pair: the left macro mirrored, so both pin edges face the channel
proc place_pair {names x y width channel} {
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [lindex $names 1] -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
}

# Snap a macro's lower edge down onto the M4 track grid, so its pins meet tracks
set m4_pitch 0.048
proc under_top {macro_height} {
  global height m4_pitch
  return [expr {floor(($height - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
}

# Place the replay buffer as one row of two pairs along the top of the transmit arm
set ram_pair [expr {2 * $ram_width + $macro_channel}]
set y [under_top $ram_height]
place_pair [lrange $replay 0 1] 0 $y $ram_width $macro_channel
place_pair [lrange $replay 2 3] $ram_pair $y $ram_width $macro_channel

# Place the crossing FIFOs under their fabric pins, either side of the top centre
set y [under_top $regfile_height]
place_pair $outbound_fifo [expr {$width / 2 - $fifo_gap - $fifo_pair}] $y $regfile_width $fifo_channel
place_pair $inbound_fifo [expr {$width / 2 + $fifo_gap}] $y $regfile_width $fifo_channel

# Place the inbound queues in four pairs: two on the bottom edge, the second in the lower right
# corner, one at mid-height on the right edge and one in the upper right corner
set right_pair [expr {$width - $ram_pair}]
set middle [expr {round(($height - $ram_height) / 2 / $macro_y_grid) * $macro_y_grid}]
place_pair [lrange $queues 0 1] [expr {$right_pair - $ram_pair}] 0 $ram_width $macro_channel
place_pair [lrange $queues 2 3] $right_pair 0 $ram_width $macro_channel
place_pair [lrange $queues 4 5] $right_pair $middle $ram_width $macro_channel
place_pair [lrange $queues 6 7] $right_pair [under_top $ram_height] $ram_width $macro_channel

# Report the macros' places
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Keep M3 and M5 pins clear of the grid's M5 strap pairs (flow/pdn.tcl) and of the via stacks from
# the rails up to them. The pairs repeat every 5.4 um and span 0.24 um to 0.552 um of each period,
# and pins keep the 0.072 um that wide metal needs from them. Keep M2 pins off the rails.
set strap_pitch 5.4
set strap_columns {0.24 0.552}
set wide_spacing 0.072

# Free tracks of a layer along an edge, in um
proc edge_tracks {layer edge from to} {
  global dbu strap_pitch strap_columns wide_spacing row_height
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set positions [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
  set half_width [expr {[$tech_layer getWidth] / 2}]
  set reach [expr {$half_width + round($wide_spacing * $dbu)}]
  set pitch [expr {round($strap_pitch * $dbu)}]
  lassign [lmap edge_of $strap_columns { expr {round($edge_of * $dbu)} }] column_low column_high
  set row_pitch [expr {round($row_height * $dbu)}]
  set rail_reach [expr {2 * $half_width}]
  set tracks {}
  foreach position $positions {
    if {$position < $from * $dbu || $position > $to * $dbu} continue
    if {$layer in {M3 M5}} {
      set phase [expr {$position % $pitch}]
      if {$phase + $reach > $column_low && $phase - $reach < $column_high} continue
    }
    if {$layer eq "M2"} {
      set phase [expr {$position % $row_pitch}]
      if {$phase < $rail_reach || $phase > $row_pitch - $rail_reach} continue
    }
    lappend tracks [expr {double($position) / $dbu}]
  }
  return $tracks
}

# Spread pins evenly over the free tracks along one edge, each set in from the edge by inset
proc place_edge {ports edge position from to {layer ""} {inset 0.0}} {
  global pin_layer_horizontal pin_layer_vertical pin_length dbu
  set count [llength $ports]
  if {$count == 0} return
  if {$layer eq ""} {
    set layer [expr {$edge in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
  }
  set pin_width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
  if {$edge in {top bottom}} {
    set size [list $pin_width $pin_length]
  } else {
    set size [list $pin_length $pin_width]
  }
  set depth [expr {$inset + $pin_length / 2}]
  set across [expr {$edge in {top right} ? $position - $depth : $position + $depth}]
  set tracks [edge_tracks $layer $edge $from $to]
  if {[llength $tracks] < 2 * $count} {
    error "floorplan: $count pins do not fit on [llength $tracks] free $layer tracks of the $edge edge from $from to $to"
  }
  set index 0
  foreach port $ports {
    set along [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    if {$edge in {top bottom}} {
      set location [list $along $across]
    } else {
      set location [list $across $along]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Bits of a bus, lowest first
proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Interleave the receive and transmit bits of one byte or kind field
proc lanes {rx tx low high} {
  set names {}
  foreach rx_bit [bits $rx $low $high] tx_bit [bits $tx $low $high] {
    lappend names $rx_bit $tx_bit
  }
  return $names
}

# Order the PCS pins by byte around the notch: slot 0 on its top edge
# towards the corner, then slot 1 down its right edge, kinds beside the corner
set corner_margin 1.0
set slot0 {}
for {set byte 0} {$byte < 4} {incr byte} {
  lappend slot0 {*}[lanes pcs_rx_data pcs_tx_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
lappend slot0 {*}[lanes pcs_rx_kind pcs_tx_kind 0 1] lclk
set slot1 [list pcs_link_up {*}[lanes pcs_rx_kind pcs_tx_kind 2 3]]
for {set byte 4} {$byte < 8} {incr byte} {
  lappend slot1 {*}[lanes pcs_rx_data pcs_tx_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}

# Place the PCS pins just inside the notch's edges. The router counts the notch as a wide obstruction,
# which a pin may not touch and which M4 and M5 must clear by 0.072 um. The notch's pins therefore lie
# on M3 and M2, which have no wide-metal spacing, set in only past their end-of-line spacing.
place_edge $slot0 bottom $notch_height $corner_margin [expr {$notch_width - $corner_margin}] M3 $notch_pin_inset
place_edge [lreverse $slot1] left $notch_width $corner_margin [expr {$notch_height - $corner_margin}] M2 $notch_pin_inset

# Place the fabric streams on the top edge, fclk at its centre
set stream_in [list s_axis_tvalid s_axis_tready s_axis_tlast {*}[bits s_axis_tuser 0 1] {*}[bits s_axis_credit 0 3] \
  {*}[bits s_axis_tkeep 0 15] {*}[bits s_axis_tdata 0 127]]
set stream_out [list m_axis_tvalid m_axis_tready m_axis_tlast {*}[bits m_axis_tuser 0 1] \
  {*}[bits m_axis_tkeep 0 15] {*}[bits m_axis_tdata 0 127]]
set centre [expr {$width / 2}]
place_edge $stream_in top $height [expr {$replay_row + $corner_margin}] [expr {$centre - $corner_margin}]
place_edge fclk top $height [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge $stream_out top $height [expr {$centre + $corner_margin}] [expr {$right_pair - $corner_margin}]

# Place the register ring on the right edge, in the gaps between the queue pairs
set ring_in [list ring_in_valid ring_in_write ring_in_ack {*}[bits ring_in_addr 0 15] {*}[bits ring_in_data 0 31]]
set ring_out [list ring_out_valid ring_out_write ring_out_ack {*}[bits ring_out_addr 0 15] {*}[bits ring_out_data 0 31]]
set lower_gap [list $ram_height $middle]
set upper_gap [list [expr {$middle + $ram_height}] [under_top $ram_height]]
place_edge [concat $ring_in rclk] right $width \
  [expr {[lindex $lower_gap 0] + $corner_margin}] [expr {[lindex $lower_gap 1] - $corner_margin}]
place_edge $ring_out right $width \
  [expr {[lindex $upper_gap 0] + $corner_margin}] [expr {[lindex $upper_gap 1] - $corner_margin}]

# Place resets and scan pins on the left edge of the transmit arm, each chain's input beside its output
set test_pins {lrst_n frst_n rrst_n scan_en}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $test_pins left 0 [expr {$notch_height + $corner_margin}] [expr {[under_top $ram_height] - $corner_margin}]

# Block the notch for placement and routing, clear of the pins on its edges
set inset 0.5
set notch_box [list 0 0 [expr {round(($notch_width - $inset) * $dbu)}] [expr {round(($notch_height - $inset) * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Insert taps and end caps; rows cut to under 14 um beside a macro would get no tap, so drop them
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# Record the derived sizes
set report [open $out/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "width_um %.3f" $width]
puts $report [format "height_um %.3f" $height]
puts $report [format "notch_um %.3f %.3f" $notch_width $notch_height]
puts $report [format "l_area_um2 %.1f" [expr {$width * $height - $notch_width * $notch_height}]]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($width * $height - $notch_width * $notch_height)}]]
close $report

save_checkpoint floorplan
