// Configuration and command copy, rclk to lclk

module srio_cfg_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_reset_n,
  input  logic        ring_hold_init,
  input  logic        ring_dest_check,
  input  logic [15:0] ring_device_id,
  input  logic [15:0] ring_timeout,
  input  logic [13:0] ring_clock_comp,
  input  logic        ring_config_write,
  input  logic        ring_command_write,
  input  logic        ring_command_set_inbound_ackid,
  input  logic [4:0]  ring_command_inbound_ackid,
  input  logic        ring_command_link_request,
  input  logic        ring_command_clear_counters,

  input  logic        link_clk,
  input  logic        link_rst,
  output logic        cfg_hold_init,
  output logic        cfg_dest_check,
  output logic [15:0] cfg_device_id,
  output logic [15:0] cfg_timeout,
  output logic [13:0] cfg_clock_comp,
  output logic        cmd_set_inbound_ackid,
  output logic [4:0]  cmd_inbound_ackid,
  output logic        cmd_link_request,
  output logic        cmd_clear_counters
);

  localparam int CONFIG_BITS = 48;
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {1'b0, 1'b1, 16'h0000, 16'h0100, 14'd5000};
  localparam logic [13:0] CLOCK_COMP_MIN = 14'd64;
  localparam logic [13:0] CLOCK_COMP_MAX = 14'd10000;

  // configuration, rclk

  logic [15:0]            timeout_taken;
  logic [13:0]            clock_comp_taken;
  logic [CONFIG_BITS-1:0] config_transfer_q;
  logic                   config_send_q;
  logic                   config_pending_q;
  logic                   config_received_seen;
  logic                   config_valid_seen;
  logic                   config_load;
  logic                   handshake_rst;
  logic                   config_received_q;
  logic                   config_valid_q;
  logic                   config_send_seen;
  logic                   config_take;
  logic [CONFIG_BITS-1:0] config_shadow_q;

  // apply the documented limits before the copy
  assign timeout_taken = (ring_timeout == 16'd0) ? 16'd1 : ring_timeout;

  always_comb begin
    if (ring_clock_comp < CLOCK_COMP_MIN) begin
      clock_comp_taken = CLOCK_COMP_MIN;
    end else if (ring_clock_comp > CLOCK_COMP_MAX) begin
      clock_comp_taken = CLOCK_COMP_MAX;
    end else begin
      clock_comp_taken = ring_clock_comp;
    end
  end

  // The return synchronizers are not reset, so that rclk sees the true lclk
  // state through its own reset and never mistakes a copy for landed.
  srio_sync u_config_received_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (config_received_q),
    .q   (config_received_seen)
  );

  srio_sync u_config_valid_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (config_valid_q),
    .q   (config_valid_seen)
  );

  // Restart both handshakes only while rclk is in reset and lclk holds no set
  // since its own reset, as at power-up. An rclk reset alone leaves them
  // running, so it can neither drop nor fake a transfer in flight.
  assign handshake_rst = ring_rst & ~config_valid_seen;

  // send a set after each write, after an rclk reset, and while lclk holds none
  assign config_load = (config_received_seen == config_send_q) & (config_pending_q | ~config_valid_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_pending_q <= 1'b1;
    end else begin
      config_pending_q <= ring_config_write | (config_pending_q & ~config_load);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_rst) begin
      config_send_q <= 1'b0;
    end else if (config_load) begin
      config_send_q <= ~config_send_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      config_transfer_q <= {ring_hold_init, ring_dest_check, ring_device_id, timeout_taken, clock_comp_taken};
    end
  end

  // lclk waits for the ring side

  logic ring_reset_seen;
  logic ring_rst_seen;
  logic ring_wait_q;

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

  // At power-up the rclk half of both handshakes holds random values until the
  // ring reset has restarted it, which can be after lclk leaves reset. When the
  // ring is in reset together with lclk, lclk takes no set and no command until
  // the ring logic has left reset. The synchronizer output shows the ring reset
  // from its assertion, and the retimed reset covers the rclk edges that
  // restart the handshakes.
  always_ff @(posedge link_clk) begin
    ring_wait_q <= (ring_reset_seen | ring_rst_seen) & (link_rst | ring_wait_q);
  end

  // configuration, lclk

  srio_sync u_config_send_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (config_send_q),
    .q   (config_send_seen)
  );

  // Follow the toggle during the lclk reset and the wait too, so that lclk
  // takes only sets sent after them.
  always_ff @(posedge link_clk) begin
    config_received_q <= config_send_seen;
  end

  assign config_take = ~link_rst & ~ring_wait_q & (config_send_seen != config_received_q);

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      config_valid_q <= 1'b0;
      config_shadow_q <= CONFIG_DEFAULT;
    end else if (config_take) begin
      config_valid_q <= 1'b1;
      config_shadow_q <= config_transfer_q;
    end
  end

  assign cfg_hold_init = config_shadow_q[47];
  assign cfg_dest_check = config_shadow_q[46];
  assign cfg_device_id = config_shadow_q[45:30];
  assign cfg_timeout = config_shadow_q[29:14];
  assign cfg_clock_comp = config_shadow_q[13:0];

  // commands, rclk

  logic [2:0] command_written;
  logic [2:0] command_bits_q;
  logic [4:0] command_ackid_q;
  logic [2:0] command_transfer_q;
  logic [4:0] command_ackid_transfer_q;
  logic       command_request_q;
  logic       command_taken_seen;
  logic       command_load;
  logic       command_request_seen;
  logic       command_taken_q;
  logic       command_take;
  logic [2:0] command_event_q;
  logic [4:0] command_ackid_event_q;

  // Commands use a four-phase handshake: lclk acts only on a rising request,
  // so a request dropped by a reset is never taken as a new command.
  srio_sync u_command_taken_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (command_taken_q),
    .q   (command_taken_seen)
  );

  // merge commands written while one is in flight
  assign command_written = ring_command_write
                         ? {ring_command_clear_counters, ring_command_link_request, ring_command_set_inbound_ackid}
                         : 3'b000;
  assign command_load = (command_bits_q != 3'b000) & ~command_request_q & ~command_taken_seen;

  always_ff @(posedge ring_clk) begin
    if (handshake_rst) begin
      command_bits_q <= '0;
    end else begin
      command_bits_q <= command_written | (command_load ? 3'b000 : command_bits_q);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_rst) begin
      command_request_q <= 1'b0;
    end else if (command_load) begin
      command_request_q <= 1'b1;
    end else if (command_taken_seen) begin
      command_request_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_written[0]) begin
      command_ackid_q <= ring_command_inbound_ackid;
    end
    if (command_load) begin
      command_transfer_q <= command_bits_q;
      command_ackid_transfer_q <= command_ackid_q;
    end
  end

  // commands, lclk

  srio_sync u_command_request_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (command_request_q),
    .q   (command_request_seen)
  );

  // A request that rises during the lclk reset or the wait is acknowledged and
  // lost.
  always_ff @(posedge link_clk) begin
    command_taken_q <= command_request_seen;
  end

  assign command_take = command_request_seen & ~command_taken_q & ~ring_wait_q;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      command_event_q <= '0;
      command_ackid_event_q <= '0;
    end else begin
      command_event_q <= command_take ? command_transfer_q : 3'b000;
      if (command_take) begin
        command_ackid_event_q <= command_ackid_transfer_q;
      end
    end
  end

  assign cmd_set_inbound_ackid = command_event_q[0];
  assign cmd_link_request = command_event_q[1];
  assign cmd_clear_counters = command_event_q[2];
  assign cmd_inbound_ackid = command_ackid_event_q;

endmodule
