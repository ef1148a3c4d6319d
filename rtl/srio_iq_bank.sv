// Inbound queue bank, two single-port macros as 256 x 128

module srio_iq_bank
  import srio_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_phase,
  // half-line writes
  input  logic         wr_valid,
  input  logic [8:0]   wr_half,
  input  logic [63:0]  wr_data,
  input  logic         wr_cancel,
  input  logic         wr_commit,
  // line reads
  input  logic         rd_issue,
  input  logic [7:0]   rd_line,
  output logic [127:0] rd_data_q,
  output logic         busy
);

  logic [1:0]  incoming;
  logic [1:0]  pending_q;
  logic        pending_open_q;
  logic [7:0]  pending_line_q [2];
  logic [1:0]  ce_q;
  logic [1:0]  we_q;
  logic [7:0]  addr_q [2];
  logic [63:0] wdata_q [2];
  logic [1:0]  returned_q;
  bit          reset_seen_q;
  logic [63:0] rdata [2];

  // even half-lines in the low macro, odd ones in the high macro
  assign incoming[0] = wr_valid & ~wr_half[0];
  assign incoming[1] = wr_valid & wr_half[0];

  // stage write data, the macro takes it at the next write slot
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (incoming[m]) begin
        wdata_q[m] <= wr_data;
      end
      if (incoming[m] & ~write_phase) begin
        pending_line_q[m] <= wr_half[8:1];
      end
    end
    if (wr_valid & ~write_phase) begin
      pending_open_q <= ~wr_commit;
    end
  end

  // load macro commands, writes and reads on alternate cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      ce_q <= '0;
      we_q <= '0;
      returned_q <= '0;
    end else begin
      if (write_phase) begin
        // A cancel drops the staged word only when it came without its packet's commit. One
        // that came with the commit is the last word of the packet before, which is kept.
        ce_q <= (incoming & {2{~wr_cancel}}) | (pending_q & {2{~(wr_cancel & pending_open_q)}});
        we_q <= 2'b11;
        pending_q <= '0;
      end else begin
        ce_q <= {2{rd_issue}};
        we_q <= 2'b00;
        pending_q <= incoming & {2{~wr_cancel}};
      end
      returned_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_phase) begin
        addr_q[m] <= incoming[m] ? wr_half[8:1] : pending_line_q[m];
      end else begin
        addr_q[m] <= rd_line;
      end
    end
  end

  srio_sram_256x64 u_sram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[0]),
    .we      (we_q[0]),
    .addr    (addr_q[0]),
    .wdata   (wdata_q[0]),
    .rdata   (rdata[0])
  );

  srio_sram_256x64 u_sram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[1]),
    .we      (we_q[1]),
    .addr    (addr_q[1]),
    .wdata   (wdata_q[1]),
    .rdata   (rdata[1])
  );

  // register read data at the macros
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (returned_q[m]) begin
        rd_data_q[64*m +: 64] <= rdata[m];
      end
    end
  end

  // Check that a staged write never meets the next one for the same macro, from the first
  // reset on. The flag is a two-state variable, so it starts at zero whatever the power-up
  // state of the logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end else if (reset_seen_q) begin
      assert ((incoming & pending_q & {2{write_phase}}) == '0);
    end
  end

  assign busy = |pending_q | |ce_q | |returned_q;

endmodule
