// Checker binds of the testbench

// A bind to a module that a build does not contain is ignored: netlists size the gates up (ICGx4,
// ICGx5), and flattened builds lose srio_tx_replay, whose write rule then goes unchecked. The
// testbench counts the gates and memories found and fails with +clock_watch when any is missing.
bind ICGx1_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_L srio_gate_watch u_gate_watch (.GCLK(GCLK));
bind fakeram_256x64 srio_ram_watch u_ram_watch (.clk(clk), .ce_in(ce_in));
bind fakeregfile_64x64 srio_regfile_watch u_regfile_watch (.wclk(wclk), .wen_in(wen_in), .rclk(rclk),
                                                            .ren_in(ren_in));
bind srio_tx_replay srio_replay_watch u_replay_watch (.clk(clk), .rst(rst), .write_phase(write_phase),
                                                      .wr_valid(wr_valid), .wr_addr0(wr_addr0));
