// Configuration and command copy, rclk to lclk

module srio_cfg_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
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
  output logic        cfg_dest_check,
  output logic [15:0] cfg_device_id,
  output logic [15:0] cfg_timeout,
  output logic [13:0] cfg_clock_comp,
  output logic        cmd_set_inbound_ackid,
  output logic [4:0]  cmd_inbound_ackid,
  output logic        cmd_link_request,
  output logic        cmd_clear_counters
);

  localparam int CONFIG_BITS = 47;
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {1'b1, 16'h0000, 16'h0100, 14'd5000};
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
  logic                   config_received_q;
  logic                   config_valid_q;
  logic                   config_send_seen;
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

  srio_sync u_config_received_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (config_received_q),
    .q   (config_received_seen)
  );

  srio_sync u_config_valid_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (config_valid_q),
    .q   (config_valid_seen)
  );

  // Send a new set when the last one has landed and a write is pending, or
  // when lclk reports that it holds no set since its reset.
  assign config_load = (config_received_seen == config_send_q) & (config_pending_q | ~config_valid_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_send_q <= 1'b0;
      config_pending_q <= 1'b1;
      config_transfer_q <= CONFIG_DEFAULT;
    end else begin
      config_pending_q <= ring_config_write | (config_pending_q & ~config_load);
      if (config_load) begin
        config_send_q <= ~config_send_q;
        config_transfer_q <= {ring_dest_check, ring_device_id, timeout_taken, clock_comp_taken};
      end
    end
  end

  // configuration, lclk

  // The synchronizer is not reset, so that lclk follows the toggle during its
  // own reset and takes only sets sent after it.
  srio_sync u_config_send_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (config_send_q),
    .q   (config_send_seen)
  );

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      config_received_q <= config_send_seen;
      config_valid_q <= 1'b0;
      config_shadow_q <= CONFIG_DEFAULT;
    end else if (config_send_seen != config_received_q) begin
      config_received_q <= config_send_seen;
      config_valid_q <= 1'b1;
      config_shadow_q <= config_transfer_q;
    end
  end

  assign cfg_dest_check = config_shadow_q[46];
  assign cfg_device_id = config_shadow_q[45:30];
  assign cfg_timeout = config_shadow_q[29:14];
  assign cfg_clock_comp = config_shadow_q[13:0];

  // commands, rclk

  logic       command_pending_q;
  logic [2:0] command_bits_q;
  logic [4:0] command_ackid_q;
  logic [2:0] command_transfer_q;
  logic [4:0] command_ackid_transfer_q;
  logic       command_send_q;
  logic       command_received_seen;
  logic       command_load;
  logic [2:0] command_written;
  logic       command_send_seen;
  logic       command_received_q;
  logic [2:0] command_event_q;
  logic [4:0] command_ackid_event_q;

  srio_sync u_command_received_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (command_received_q),
    .q   (command_received_seen)
  );

  // merge commands written while one is in flight
  assign command_written = ring_command_write
                         ? {ring_command_clear_counters, ring_command_link_request, ring_command_set_inbound_ackid}
                         : 3'b000;
  assign command_load = (command_received_seen == command_send_q) & command_pending_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      command_pending_q <= 1'b0;
      command_bits_q <= '0;
      command_send_q <= 1'b0;
    end else begin
      command_pending_q <= (command_written != 3'b000) | (command_pending_q & ~command_load);
      command_bits_q <= command_written | (command_load ? 3'b000 : command_bits_q);
      if (command_load) begin
        command_send_q <= ~command_send_q;
      end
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

  // A command that lands during the lclk reset is followed, not issued.
  srio_sync u_command_send_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (command_send_q),
    .q   (command_send_seen)
  );

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      command_received_q <= command_send_seen;
      command_event_q <= '0;
    end else begin
      command_received_q <= command_send_seen;
      command_event_q <= (command_send_seen != command_received_q) ? command_transfer_q : 3'b000;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      command_ackid_event_q <= '0;
    end else if (command_send_seen != command_received_q) begin
      command_ackid_event_q <= command_ackid_transfer_q;
    end
  end

  assign cmd_set_inbound_ackid = command_event_q[0];
  assign cmd_link_request = command_event_q[1];
  assign cmd_clear_counters = command_event_q[2];
  assign cmd_inbound_ackid = command_ackid_event_q;

endmodule
