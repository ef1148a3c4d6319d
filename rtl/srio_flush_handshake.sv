// Crossing-FIFO flush handshake, one side

module srio_flush_handshake (
  input  logic clk,
  input  logic rst,
  input  logic other_rst,
  input  logic quiet,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic initiating,
  output logic stop,
  output logic hold,
  output logic flush
);

  logic peer_request_seen;
  logic peer_acknowledge_seen;
  logic peer_reset_q;
  logic peer_requesting;
  logic request_q;
  logic release_q;
  logic acknowledge_q;
  logic flush_q;

  // synchronize the peer's request and acknowledge
  srio_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (peer_request),
    .q   (peer_request_seen)
  );

  srio_sync u_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (peer_acknowledge),
    .q   (peer_acknowledge_seen)
  );

  // Keep a peer reset pending until the peer's own request is seen. The peer
  // raises its request only a cycle after its reset synchronizer releases, and
  // the gap must not let this side run in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_reset_q <= 1'b0;
    end else if (other_rst) begin
      peer_reset_q <= 1'b1;
    end else if (peer_request_seen) begin
      peer_reset_q <= 1'b0;
    end
  end

  assign peer_requesting = peer_request_seen | other_rst | peer_reset_q;

  // request after own reset, release once acknowledged
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b1;
      release_q <= 1'b0;
    end else begin
      request_q <= request_q & ~peer_acknowledge_seen;
      release_q <= peer_acknowledge_seen & (request_q | release_q);
    end
  end

  // acknowledge a peer request once the user side is quiet
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      acknowledge_q <= peer_requesting & (acknowledge_q | quiet);
      flush_q <= peer_requesting & quiet & ~acknowledge_q;
    end
  end

  assign request = request_q;
  assign acknowledge = acknowledge_q;
  assign initiating = rst | request_q | release_q;
  assign hold = initiating | acknowledge_q;
  assign stop = hold | peer_requesting;
  assign flush = flush_q;

endmodule
