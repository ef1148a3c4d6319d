# Flow settings by stage

set design srio_port

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_64x64.lib]

# LVT comes first, so it sets the units and is the default flavour. RVT serves only the swap by
# slack after routing. Where the kit has two issues of a file, the older one matches the others.
proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach flavour {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Synthesis
# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan. RVT cells
# come only from the swap by slack after routing.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* *_ASAP7_75t_R}
set slvt_share_limit 0.25

# Floorplan
# The outline is an L: bounding box W x H with W = 1.5 H, notch 0.4 W by 0.5 H at the lower left.
set aspect 1.5
set notch_width_share 0.4
set notch_height_share 0.5
set target_utilization 0.52
set row_height 0.270

# The bounding box was set at the RTL freeze by 52% starting utilization over the L,
# and is fixed since then: the floorplan reports the utilization that it gets
set die_width 246.24
set die_height 164.16

# Macros stand on a 2.16 um grid in y, the common pitch of rows and M4 tracks, so their pins meet tracks.
set macro_y_grid 2.16
set width_grid 1.08
set macro_channel 10.8
set fifo_channel 6.48
set fifo_gap 2.16
set macro_gap 12.96
set macro_halo 2.0
set tap_distance 25
set tap_row_min_width 14

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.2

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# Placement
set place_density 0.62
set place_seed 1
set port_buffer BUFx4_ASAP7_75t_L

# Spare cells (plan, "Spare cells"): one group's cells and counts, LVT as the design's; the flops
# are the design's own scan flop, so that a fix can stitch a used one into a chain
set spare_prefix spare_
set spare_group {
  {AO21x1_ASAP7_75t_L 4} {AND2x2_ASAP7_75t_L 3} {INVx1_ASAP7_75t_L 2} {NAND2x1_ASAP7_75t_L 1}
  {NOR2x1_ASAP7_75t_L 1} {OR2x2_ASAP7_75t_L 1} {AO32x1_ASAP7_75t_L 1} {XNOR2x2_ASAP7_75t_L 1}
  {BUFx2_ASAP7_75t_L 1} {SDFHx1_ASAP7_75t_L 1}
}
set spare_inputs_per_tie 12
# Largest Manhattan distance in um from a design cell to a group, in the control units and in all
# other logic
set spare_distance_control 12.0
set spare_distance_other 25.0
# Groups are made this much nearer, for the cells that later stages move or add; a group of the two
# coarser grids stands at the least crowded row point within spare_shift um of its grid point
set spare_drift 4.0
set spare_shift 2.0
set spare_units {
  assembler u_tx.u_assembler.
  link_controller u_tx.u_link_ctrl.
  receive_parser u_rx.
  queue_control u_iq.u_control.
}
# The assembler's credit and grant logic, which release 1.1 changed, gets groups on a finer grid
# within the control distance of its registers: 24 groups hold the 95 AO21x1 of a change of that size
set spare_dense_cells {u_tx.u_assembler.credit_* u_tx.u_assembler.grant_* u_tx.u_assembler.reserved_*}
set spare_dense_pitch 5.0
set spare_dense_groups 24
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Decoupling (plan, "Decoupling"): cells widest first; width of decap in um beside each clock driver
# and along each memory, within a reach in um; over the highest drop, bins of decap_bin um each get
# up to decap_bin_width um until decap_logic_width um are placed
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set decap_clock_width 2.4
set decap_clock_reach 2.0
set decap_macro_width 12.0
set decap_macro_reach 3.0
set decap_bin 10.0
set decap_bin_width 12.0
set decap_logic_width 1200.0

# Threshold voltage by slack (plan, "Power"): a routed cell moves one flavour slower, in a pass of
# SLVT to LVT and then one of LVT to RVT, each in rounds from the threshold of most slack in ps
# down, while setup at SS and hold at FF keep their margins in ps. Spares keep the design's flavour
# for later fixes, and synchronizer flops theirs, since a slower flop resolves metastability slower.
set vt_passes {
  SL L {200 100 60 40 30 25}
  L R {300 200 150 100 75 55 45 35}
}
set vt_setup_margin 22
set vt_hold_margin 10
set vt_keep_cells {spare_* *sync*.stage?_q*}
