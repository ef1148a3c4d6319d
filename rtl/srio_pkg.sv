// srio_port constants and functions

package srio_pkg;

  // outstanding-packet window, 16 to 31
  parameter int WINDOW_DEPTH = 30;

  // register-ring node number (upper address byte)
  parameter logic [7:0] RING_NODE_ID = 8'h52;

  // symbol kinds, two bits per slot
  parameter logic [1:0] KIND_IDLE = 2'b00;
  parameter logic [1:0] KIND_CONTROL = 2'b01;
  parameter logic [1:0] KIND_DATA = 2'b10;
  parameter logic [1:0] KIND_ERROR = 2'b11;

  // stype0 encodings
  parameter logic [2:0] STYPE0_PACKET_ACCEPTED = 3'b000;
  parameter logic [2:0] STYPE0_PACKET_RETRY = 3'b001;
  parameter logic [2:0] STYPE0_PACKET_NOT_ACCEPTED = 3'b010;
  parameter logic [2:0] STYPE0_STATUS = 3'b100;
  parameter logic [2:0] STYPE0_LINK_RESPONSE = 3'b110;

  // stype1 encodings
  parameter logic [2:0] STYPE1_START_OF_PACKET = 3'b000;
  parameter logic [2:0] STYPE1_STOMP = 3'b001;
  parameter logic [2:0] STYPE1_END_OF_PACKET = 3'b010;
  parameter logic [2:0] STYPE1_RESTART_FROM_RETRY = 3'b011;
  parameter logic [2:0] STYPE1_LINK_REQUEST = 3'b100;
  parameter logic [2:0] STYPE1_NOP = 3'b111;

  // link-request commands
  parameter logic [2:0] CMD_INPUT_STATUS = 3'b100;

  // port status in link-response
  parameter logic [4:0] PORT_STATUS_OK = 5'b10000;

  // packet-not-accepted causes as the receive side codes them; the transmit side sends
  // RapidIO's codes (srio_tx_merge)
  parameter logic [4:0] CAUSE_UNEXPECTED_ACKID = 5'b00001;
  parameter logic [4:0] CAUSE_UNEXPECTED_CONTROL = 5'b00010;
  parameter logic [4:0] CAUSE_BAD_PACKET_CRC = 5'b00100;
  parameter logic [4:0] CAUSE_BAD_CONTROL_CRC = 5'b00101;
  parameter logic [4:0] CAUSE_INVALID_CHARACTER = 5'b00110;
  parameter logic [4:0] CAUSE_GENERAL = 5'b11111;

  // buffer status sent in param1 of acknowledgements and status
  parameter logic [4:0] BUF_STATUS_DEFAULT = 5'b11111;

  // packet sizes in bytes, without CRC and pad
  parameter int MIN_PACKET_BYTES = 8;
  parameter int MAX_PACKET_BYTES = 272;
  parameter int INTERMEDIATE_CRC_AFTER = 80;

  // CRC-5 over stype0, param0, param1, stype1 and cmd (bits 31:13 of the symbol)
  // RapidIO runs the register over one zero bit after the 19 field bits.
  function automatic logic [4:0] crc5(input logic [18:0] fields);
    logic [19:0] bits;
    logic [4:0] state;
    logic feedback;
    bits = {fields, 1'b0};
    state = 5'b11111;
    for (int i = 19; i >= 0; i--) begin
      feedback = bits[i] ^ state[4];
      state = {state[3:0], 1'b0};
      if (feedback) begin
        state = state ^ 5'b10101;
      end
    end
    return state;
  endfunction

  // control symbol in a 32-bit slot, CRC-5 included
  function automatic logic [31:0] control_symbol(input logic [2:0] stype0,
                                                 input logic [4:0] param0,
                                                 input logic [4:0] param1,
                                                 input logic [2:0] stype1,
                                                 input logic [2:0] cmd);
    logic [18:0] fields;
    fields = {stype0, param0, param1, stype1, cmd};
    return {fields, crc5(fields), 8'h00};
  endfunction

  // CRC-16 (x^16 + x^12 + x^5 + 1) over one byte, most significant bit first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] state;
    logic feedback;
    state = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = data[i] ^ state[15];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    return state;
  endfunction

endpackage
