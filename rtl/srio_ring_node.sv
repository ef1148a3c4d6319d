// Register-ring node

module srio_ring_node
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        dest_check,
  output logic        hold_init,
  output logic [15:0] device_id,
  output logic [15:0] timeout,
  output logic [13:0] clock_comp,
  output logic        config_write,
  output logic        command_write,
  output logic        command_set_inbound_ackid,
  output logic [4:0]  command_inbound_ackid,
  output logic        command_link_request,
  output logic        command_clear_counters,

  input  logic [31:0] status,
  input  logic [15:0] rx_packets,
  input  logic [15:0] tx_packets,
  input  logic [15:0] rx_errors,
  input  logic [15:0] rx_retries,
  input  logic [15:0] tx_retries,
  input  logic [15:0] tx_errors,
  input  logic [15:0] dest_drops,
  input  logic [15:0] tx_drops
);

  localparam logic [31:0] BLOCK_ID = 32'h5352_0007;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_DEVICE_ID = 6'h02;
  localparam logic [5:0] WORD_TIMEOUT = 6'h03;
  localparam logic [5:0] WORD_CLOCK_COMP = 6'h04;
  localparam logic [5:0] WORD_COMMAND = 6'h05;
  localparam logic [5:0] WORD_STATUS = 6'h06;
  localparam logic [5:0] WORD_RX_PACKETS = 6'h08;
  localparam logic [5:0] WORD_TX_PACKETS = 6'h09;
  localparam logic [5:0] WORD_RX_ERRORS = 6'h0A;
  localparam logic [5:0] WORD_RX_RETRIES = 6'h0B;
  localparam logic [5:0] WORD_TX_RETRIES = 6'h0C;
  localparam logic [5:0] WORD_TX_ERRORS = 6'h0D;
  localparam logic [5:0] WORD_DEST_DROPS = 6'h0E;
  localparam logic [5:0] WORD_TX_DROPS = 6'h0F;

  logic        claim;
  logic        claim_write;
  logic [5:0]  word;
  logic [31:0] read_value;
  logic        dest_check_q;
  logic        hold_init_q;
  logic [15:0] device_id_q;
  logic [15:0] timeout_q;
  logic [13:0] clock_comp_q;
  logic        out_valid_q;
  logic        out_write_q;
  logic        out_ack_q;
  logic [15:0] out_addr_q;
  logic [31:0] out_data_q;

  // Claim accesses to this node. The ring reset reaches rst two cycles after
  // rrst_n falls, so port_enable, which falls at once, stops the claims
  // whose acknowledgement would never leave the node.
  assign claim = port_enable & ring_in_valid & ~ring_in_ack & (ring_in_addr[15:8] == RING_NODE_ID);
  assign claim_write = claim & ring_in_write;
  assign word = ring_in_addr[7:2];

  // write configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      dest_check_q <= 1'b1;
      hold_init_q <= 1'b0;
      device_id_q <= 16'h0000;
      timeout_q <= 16'h0100;
      clock_comp_q <= 14'd5000;
    end else if (claim_write) begin
      if (word == WORD_CONTROL) begin
        dest_check_q <= ring_in_data[0];
        hold_init_q <= ring_in_data[1];
      end
      if (word == WORD_DEVICE_ID) begin
        device_id_q <= ring_in_data[15:0];
      end
      if (word == WORD_TIMEOUT) begin
        timeout_q <= ring_in_data[15:0];
      end
      if (word == WORD_CLOCK_COMP) begin
        clock_comp_q <= ring_in_data[13:0];
      end
    end
  end

  assign config_write = claim_write & (word >= WORD_CONTROL) & (word <= WORD_CLOCK_COMP);
  assign command_write = claim_write & (word == WORD_COMMAND);
  assign command_set_inbound_ackid = ring_in_data[0];
  assign command_inbound_ackid = ring_in_data[12:8];
  assign command_link_request = ring_in_data[1];
  assign command_clear_counters = ring_in_data[2];

  // read the addressed register
  always_comb begin
    case (word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CONTROL: read_value = {30'd0, hold_init_q, dest_check_q};
      WORD_DEVICE_ID: read_value = {16'd0, device_id_q};
      WORD_TIMEOUT: read_value = {16'd0, timeout_q};
      WORD_CLOCK_COMP: read_value = {18'd0, clock_comp_q};
      WORD_STATUS: read_value = status;
      WORD_RX_PACKETS: read_value = {16'd0, rx_packets};
      WORD_TX_PACKETS: read_value = {16'd0, tx_packets};
      WORD_RX_ERRORS: read_value = {16'd0, rx_errors};
      WORD_RX_RETRIES: read_value = {16'd0, rx_retries};
      WORD_TX_RETRIES: read_value = {16'd0, tx_retries};
      WORD_TX_ERRORS: read_value = {16'd0, tx_errors};
      WORD_DEST_DROPS: read_value = {16'd0, dest_drops};
      WORD_TX_DROPS: read_value = {16'd0, tx_drops};
      default: read_value = 32'd0;
    endcase
  end

  // register the access on its way out
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_write_q <= 1'b0;
      out_ack_q <= 1'b0;
      out_addr_q <= '0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= ring_in_valid;
      out_write_q <= ring_in_write;
      out_ack_q <= ring_in_ack | claim;
      out_addr_q <= ring_in_addr;
      out_data_q <= (claim & ~ring_in_write) ? read_value : ring_in_data;
    end
  end

  // ring_out_valid falls with the ring reset at once
  assign ring_out_valid = out_valid_q & port_enable;
  assign ring_out_write = out_write_q;
  assign ring_out_ack = out_ack_q;
  assign ring_out_addr = out_addr_q;
  assign ring_out_data = out_data_q;

  assign dest_check = dest_check_q;
  assign hold_init = hold_init_q;
  assign device_id = device_id_q;
  assign timeout = timeout_q;
  assign clock_comp = clock_comp_q;

endmodule
