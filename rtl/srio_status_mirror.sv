// Status copy, lclk to rclk

module srio_status_mirror #(
  parameter int WIDTH = 32
) (
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic [WIDTH-1:0] link_value,

  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_value
);

  logic             send_q;
  logic [WIDTH-1:0] snapshot_q;
  logic             received_seen;
  logic             send_seen;
  logic             received_q;
  logic [WIDTH-1:0] ring_value_q;

  // The lclk side follows the ring side's toggle during its own reset and
  // keeps the snapshot, so the ring never takes a snapshot that is changing.
  srio_sync u_received_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (received_q),
    .q   (received_seen)
  );

  // take a new snapshot each time the last one has landed
  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      send_q <= received_seen;
    end else if (received_seen == send_q) begin
      send_q <= ~send_q;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst && (received_seen == send_q)) begin
      snapshot_q <= link_value;
    end
  end

  // capture each snapshot in rclk
  srio_sync u_send_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (send_q),
    .q   (send_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      received_q <= 1'b0;
      ring_value_q <= '0;
    end else if (send_seen != received_q) begin
      received_q <= send_seen;
      ring_value_q <= snapshot_q;
    end
  end

  assign ring_value = ring_value_q;

endmodule
