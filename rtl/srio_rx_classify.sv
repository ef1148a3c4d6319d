// Receive symbol classification

module srio_rx_classify
  import srio_pkg::*;
(
  input  logic        clk_rx,
  input  logic        rst,
  input  logic [63:0] retime_data_q,
  input  logic [3:0]  retime_kind_q,
  // slot classes, slot 0 in bit 0
  output logic [1:0]  slot_data_q,
  output logic [1:0]  slot_error_q,
  output logic [1:0]  slot_invalid_char_q,
  output logic [1:0]  slot_delimiter_q,
  output logic [1:0]  slot_sop_q,
  output logic [1:0]  slot_stomp_q,
  output logic [1:0]  slot_restart_q,
  output logic [1:0]  slot_link_request_q,
  // data symbols packed to the front
  output logic [1:0]  data_count_q,
  output logic [31:0] data0_q,
  output logic [31:0] data1_q,
  // stype0 fields toward the transmit unit
  output logic [1:0]  rx_cs_valid,
  output logic [5:0]  rx_cs_stype0,
  output logic [9:0]  rx_cs_param0,
  output logic [9:0]  rx_cs_param1,
  output logic        rx_sym_error
);

  logic [31:0] symbol [2];
  logic [1:0]  kind [2];
  logic [1:0]  is_data;
  logic [1:0]  is_control;
  logic [1:0]  crc_good;
  logic [1:0]  good_control;
  logic [1:0]  invalid_char;
  logic [1:0]  bad_control;
  logic [1:0]  sop;
  logic [1:0]  eop;
  logic [1:0]  stomp;
  logic [1:0]  restart;
  logic [1:0]  link_request;

  // decode each slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      symbol[s] = retime_data_q[32*s +: 32];
      kind[s] = retime_kind_q[2*s +: 2];
      is_data[s] = kind[s] == KIND_DATA;
      is_control[s] = kind[s] == KIND_CONTROL;
      crc_good[s] = crc5(symbol[s][31:13]) == symbol[s][12:8];
      good_control[s] = is_control[s] & crc_good[s];
      invalid_char[s] = kind[s] == KIND_ERROR;
      bad_control[s] = is_control[s] & ~crc_good[s];
      sop[s] = good_control[s] & (symbol[s][18:16] == STYPE1_START_OF_PACKET);
      eop[s] = good_control[s] & (symbol[s][18:16] == STYPE1_END_OF_PACKET);
      stomp[s] = good_control[s] & (symbol[s][18:16] == STYPE1_STOMP);
      restart[s] = good_control[s] & (symbol[s][18:16] == STYPE1_RESTART_FROM_RETRY);
      link_request[s] = good_control[s] & (symbol[s][18:16] == STYPE1_LINK_REQUEST)
                        & (symbol[s][15:13] == CMD_INPUT_STATUS);
    end
  end

  // register slot classes
  always_ff @(posedge clk_rx) begin
    if (rst) begin
      slot_data_q <= '0;
      slot_error_q <= '0;
      slot_invalid_char_q <= '0;
      slot_delimiter_q <= '0;
      slot_sop_q <= '0;
      slot_stomp_q <= '0;
      slot_restart_q <= '0;
      slot_link_request_q <= '0;
      data_count_q <= '0;
      rx_cs_valid <= '0;
      rx_sym_error <= 1'b0;
    end else begin
      slot_data_q <= is_data;
      slot_error_q <= invalid_char | bad_control;
      slot_invalid_char_q <= invalid_char;
      slot_delimiter_q <= sop | eop | stomp | restart | link_request;
      slot_sop_q <= sop;
      slot_stomp_q <= stomp;
      slot_restart_q <= restart;
      slot_link_request_q <= link_request;
      data_count_q <= {1'b0, is_data[0]} + {1'b0, is_data[1]};
      rx_cs_valid <= good_control;
      rx_sym_error <= |(invalid_char | bad_control);
    end
  end

  // register symbols
  always_ff @(posedge clk_rx) begin
    data0_q <= is_data[0] ? symbol[0] : symbol[1];
    data1_q <= symbol[1];
    rx_cs_stype0 <= {symbol[1][31:29], symbol[0][31:29]};
    rx_cs_param0 <= {symbol[1][28:24], symbol[0][28:24]};
    rx_cs_param1 <= {symbol[1][23:19], symbol[0][23:19]};
  end

endmodule
