// Status copy, lclk to rclk

module srio_status_mirror #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic [WIDTH-1:0] link_value,

  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             ring_reset_n,
  output logic [WIDTH-1:0] ring_value
);

  logic             send_q;
  logic             live_q;
  logic [WIDTH-1:0] snapshot_q;
  logic             received_seen;
  logic             send_step;
  logic             send_seen;
  logic             live_seen;
  logic             handshake_rst;
  logic             received_q;
  logic             snapshot_arrived;
  logic             settled_q;
  logic [WIDTH-1:0] ring_value_q;
  logic             ring_reset_seen;
  logic             ring_rst_seen;

  // snapshots, lclk

  srio_sync u_received_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (received_q),
    .q   (received_seen)
  );

  assign send_step = (received_seen == send_q);

  // The toggle is not pulled back by the lclk reset, because the ring could
  // then take a snapshot while it changes. It starts from the rclk side.
  always_ff @(posedge link_clk) begin
    send_q <= ~received_seen;
  end

  // Take a new snapshot each time the last one has landed, also during the
  // lclk reset, so the ring shows the reset values then.
  always_ff @(posedge link_clk) begin
    if (send_step) begin
      snapshot_q <= link_value;
    end
  end

  // see the ring reset in lclk
  srio_sync u_ring_reset_link_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (~ring_reset_n),
    .q   (ring_reset_seen)
  );

  srio_sync u_ring_rst_link_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_rst_seen)
  );

  // Mark a step since the lclk reset, and none while the ring logic is in
  // reset. At power-up that keeps the mark clear until the ring side has
  // restarted, however short the lclk reset was.
  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      live_q <= 1'b0;
    end else if (send_step & ~ring_reset_seen & ~ring_rst_seen) begin
      live_q <= 1'b1;
    end
  end

  // capture, rclk

  srio_sync u_send_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (send_q),
    .q   (send_seen)
  );

  srio_sync u_live_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (live_q),
    .q   (live_seen)
  );

  // Restart the handshake only while rclk is in reset and lclk has marked no
  // step since its own reset, as at power-up. An rclk reset alone keeps
  // the copy running, so a read right after it is current.
  assign handshake_rst = ring_rst & ~live_seen;

  assign snapshot_arrived = (send_seen != received_q);

  always_ff @(posedge ring_clk) begin
    if (handshake_rst) begin
      received_q <= 1'b0;
    end else begin
      received_q <= send_seen;
    end
  end

  // Skip the first snapshot after a restart. At power-up lclk may have
  // raised the toggle without taking it, so it can hold any value.
  always_ff @(posedge ring_clk) begin
    if (handshake_rst) begin
      settled_q <= 1'b0;
    end else if (snapshot_arrived) begin
      settled_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_rst) begin
      ring_value_q <= RESET_VALUE;
    end else if (settled_q && snapshot_arrived) begin
      ring_value_q <= snapshot_q;
    end
  end

  assign ring_value = ring_value_q;

endmodule
