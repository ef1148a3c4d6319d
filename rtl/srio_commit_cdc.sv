// Inbound read commits, fclk to lclk

module srio_commit_cdc (
  input  logic fabric_clk,
  input  logic fabric_link_rst,
  input  logic packet_done,

  input  logic link_clk,
  input  logic link_rst,
  input  logic link_tracking,
  input  logic link_stop,
  output logic commit,
  output logic drained
);

  localparam int COUNT_BITS = 4;

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(input logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] result;
    result[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [COUNT_BITS-1:0] commit_gray_q;
  logic [COUNT_BITS-1:0] commit_gray_seen;
  logic [COUNT_BITS-1:0] done_seen;
  logic [COUNT_BITS-1:0] commit_count_q;
  logic                  commit_q;
  logic [1:0]            stop_age_q;
  logic                  behind;

  // Count taken tlasts in Gray code, in the cycle of the handshake. A fabric
  // reset leaves the count alone, so that no commit is lost or invented, and
  // only a link reset clears it. Each increment changes one bit, so a
  // handshake cut by the asynchronous port gating counts fully or not at all.
  always_ff @(posedge fabric_clk) begin
    if (fabric_link_rst) begin
      commit_gray_q <= '0;
    end else if (packet_done) begin
      commit_gray_q <= to_gray(from_gray(commit_gray_q) + COUNT_BITS'(1));
    end
  end

  // synchronize the count into lclk
  for (genvar i = 0; i < COUNT_BITS; i++) begin : g_commit_gray_sync
    srio_sync u_sync (
      .clk (link_clk),
      .rst (link_rst),
      .d   (commit_gray_q[i]),
      .q   (commit_gray_seen[i])
    );
  end

  assign done_seen = from_gray(commit_gray_seen);
  assign behind = commit_count_q != done_seen;

  // Issue one commit a cycle. While this side recovers from its own reset it
  // adopts the fabric count, because the queues were emptied.
  always_ff @(posedge link_clk) begin
    if (link_rst || link_tracking) begin
      commit_count_q <= done_seen;
      commit_q <= 1'b0;
    end else begin
      commit_count_q <= commit_count_q + COUNT_BITS'(behind);
      commit_q <= behind;
    end
  end

  // Wait four cycles into a fabric flush before declaring the commits drained.
  // The last count change can trail the reset seen in lclk by up to two cycles.
  always_ff @(posedge link_clk) begin
    if (link_rst || !link_stop) begin
      stop_age_q <= '0;
    end else if (stop_age_q != 2'd3) begin
      stop_age_q <= stop_age_q + 2'd1;
    end
  end

  assign drained = ~behind & ~commit_q & (stop_age_q == 2'd3);
  assign commit = commit_q;

endmodule
