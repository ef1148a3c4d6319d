# srio_port clocks, ports and crossings

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name lclk -period $lclk_period [get_ports lclk]
set_clock_uncertainty -setup 25 [get_clocks lclk]
set_clock_uncertainty -hold 10 [get_clocks lclk]

create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks rclk]

# Test mode
if {$scan_enable_value} {
  # Shift holds SE at 1 on the scan flops that a clock reaches, not on scan_en. With SE at 1 the
  # kit's ICG keeps only falling arcs from CLK to GCLK, so a constant on the port would stop every
  # gated clock in the timer. The clock gates and the memories' enables keep scan_en free, and
  # the spare flops, whose clocks are tied low, keep their SE tied low.
  set scan_flops [all_registers -clock [all_clocks] -edge_triggered -cells]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
  # Functional use holds scan_en at 0, so every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PCS interface, lclk
set pcs_budget 320
set outside [at_mean_arrival lclk]
set pcs_inputs [get_ports {pcs_rx_data[*] pcs_rx_kind[*] pcs_link_up}]
set pcs_outputs [get_ports {pcs_tx_data[*] pcs_tx_kind[*]}]
set_input_delay {*}$outside -max $pcs_budget $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs
set_output_delay {*}$outside -max $pcs_budget $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

# Fabric streams, fclk
set fabric_budget 500
set outside [at_mean_arrival fclk]
set fabric_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set fabric_outputs [get_ports {s_axis_tready s_axis_credit[*] m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Register ring, rclk
set ring_budget 2250
set outside [at_mean_arrival rclk]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Scan chains 0 to 7 on lclk, 8 and 9 on fclk, 10 and 11 on rclk, each port a fifth of its clock's period
set chain_clocks {lclk lclk lclk lclk lclk lclk lclk lclk fclk fclk rclk rclk}
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set scan_budget [expr {0.2 * [set ${clock}_period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable in shift, against each clock whose gates and memories it reaches
if {$scan_enable_value} {
  foreach clock {lclk fclk rclk} {
    set scan_budget [expr {0.2 * [set ${clock}_period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
  }
}

# Crossing flops by clock and name; a two-clock memory belongs to both its clocks, so memories stay out
proc clocked_registers {clock pattern {except ""}} {
  set found {}
  foreach register [all_registers -clock $clock -cells] {
    if {[get_property $register is_macro] || [get_property $register is_memory]} continue
    set name [get_full_name $register]
    if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
      lappend found $register
    }
  }
  return $found
}

# Synchronizer first stages of each clock
set lclk_sync [clocked_registers lclk *stage1_q*]
set fclk_sync [clocked_registers fclk *stage1_q*]
set rclk_sync [clocked_registers rclk *stage1_q*]

# Resets
# Reset assertion is asynchronous and reaches the reset synchronizers within one lclk period.
set_max_delay 800 -ignore_clock_latency -from [get_ports {lrst_n frst_n rrst_n}]
# Reset release is retimed by the two-flop reset synchronizers, so it has no hold check.
set_false_path -hold -from [get_ports {lrst_n frst_n rrst_n}]

# Crossings into lclk, each bounded by the functional lclk period in both modes
# Gray counts from fclk (outbound packets, inbound reads, read commits) settle within one lclk period.
set_max_delay 800 -ignore_clock_latency -from [clocked_registers fclk *_gray_q*] -to $lclk_sync
# Gray pointer bits are sampled by synchronizers, so they have no hold check.
set_false_path -hold -from [clocked_registers fclk *_gray_q*] -to $lclk_sync
# Single-bit handshakes into lclk synchronizers settle within one lclk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks {fclk rclk}] -to $lclk_sync
# Handshake bits are sampled by synchronizers, so they have no hold check.
set_false_path -hold -from [get_clocks {fclk rclk}] -to $lclk_sync
# Sideband entries are read only behind the synchronized write pointer, within one lclk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fclk] -to [clocked_registers lclk {u_ofifo[./]*} *stage1_q*]
# Sideband entries are stable when read, so they have no hold check.
set_false_path -hold -from [get_clocks fclk] -to [clocked_registers lclk {u_ofifo[./]*} *stage1_q*]
# Configuration is copied only after the toggle handshake settles, within one lclk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk] -to [clocked_registers lclk {u_cfg[./]*} *stage1_q*]
# Copied configuration is stable when taken, so it has no hold check.
set_false_path -hold -from [get_clocks rclk] -to [clocked_registers lclk {u_cfg[./]*} *stage1_q*]

# Crossings into fclk, each bounded by the functional fclk period in both modes
# Gray counts from lclk (inbound packets, outbound reads, fabric credits) settle within one fclk period.
set_max_delay 1000 -ignore_clock_latency -from [clocked_registers lclk *_gray_q*] -to $fclk_sync
# Gray pointer bits are sampled by synchronizers, so they have no hold check.
set_false_path -hold -from [clocked_registers lclk *_gray_q*] -to $fclk_sync
# Single-bit handshakes into fclk synchronizers settle within one fclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {lclk rclk}] -to $fclk_sync
# Handshake bits are sampled by synchronizers, so they have no hold check.
set_false_path -hold -from [get_clocks {lclk rclk}] -to $fclk_sync
# Sideband entries are read only behind the synchronized write pointer, within one fclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk] -to [clocked_registers fclk {u_ififo[./]*} *stage1_q*]
# Sideband entries are stable when read, so they have no hold check.
set_false_path -hold -from [get_clocks lclk] -to [clocked_registers fclk {u_ififo[./]*} *stage1_q*]

# Crossings into rclk, each bounded by 1 ns, the longest bound allowed
# Single-bit handshakes into rclk synchronizers settle within 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {lclk fclk}] -to $rclk_sync
# Handshake bits are sampled by synchronizers, so they have no hold check.
set_false_path -hold -from [get_clocks {lclk fclk}] -to $rclk_sync
# Status is captured only after its handshake settles, within 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk] -to [clocked_registers rclk {u_mirror[./]*} *stage1_q*]
# Captured status is stable when taken, so it has no hold check.
set_false_path -hold -from [get_clocks lclk] -to [clocked_registers rclk {u_mirror[./]*} *stage1_q*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
