// CRC-16 update over one or two data symbols

module srio_rx_crc16
  import srio_pkg::*;
(
  input  logic [15:0] base,
  input  logic [31:0] data0,
  input  logic [31:0] data1,
  input  logic        two,
  output logic [15:0] crc
);

  logic [15:0] one_symbol;
  logic [15:0] two_symbols;

  // update over four or eight bytes, first byte in bits 31:24
  always_comb begin
    one_symbol = base;
    for (int b = 3; b >= 0; b--) begin
      one_symbol = crc16_byte(one_symbol, data0[8*b +: 8]);
    end
    two_symbols = one_symbol;
    for (int b = 3; b >= 0; b--) begin
      two_symbols = crc16_byte(two_symbols, data1[8*b +: 8]);
    end
  end

  assign crc = two ? two_symbols : one_symbol;

endmodule
