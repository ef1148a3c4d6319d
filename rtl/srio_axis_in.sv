// Fabric input stream

module srio_axis_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [127:0] write_data,
  output logic [4:0]   write_bytes,
  output logic         write_last,
  output logic [1:0]   write_prio,
  input  logic         write_stop,
  input  logic         write_flush
);

  logic in_packet_q;
  logic drop_q;
  logic take;

  // Take beats only while the FIFO writes them, or while a cut packet is
  // dropped. port_enable falls with the fabric reset, before rst does.
  assign s_axis_tready = port_enable & (drop_q ? ~write_stop : write_ready);
  assign take = s_axis_tvalid & s_axis_tready;

  // Count the bytes of the contiguous tkeep as the position of its last set
  // bit, which takes two gate levels where an adder tree takes five.
  always_comb begin
    write_bytes[4] = s_axis_tkeep[15];
    write_bytes[3] = s_axis_tkeep[7] & ~s_axis_tkeep[15];
    write_bytes[2] = '0;
    write_bytes[1] = '0;
    write_bytes[0] = '0;
    for (int k = 3; k < 16; k += 8) begin
      write_bytes[2] = write_bytes[2] | (s_axis_tkeep[k] & ~s_axis_tkeep[k+4]);
    end
    for (int k = 1; k < 16; k += 4) begin
      write_bytes[1] = write_bytes[1] | (s_axis_tkeep[k] & ~s_axis_tkeep[k+2]);
    end
    for (int k = 0; k < 16; k += 2) begin
      write_bytes[0] = write_bytes[0] | (s_axis_tkeep[k] & ~s_axis_tkeep[k+1]);
    end
  end

  assign write_valid = s_axis_tvalid & port_enable & ~drop_q;
  assign write_data = s_axis_tdata;
  assign write_last = s_axis_tlast;
  assign write_prio = s_axis_tuser;

  // track the packet, and drop the rest of one cut by a flush
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q <= 1'b0;
      drop_q <= 1'b0;
    end else if (write_flush) begin
      in_packet_q <= 1'b0;
      drop_q <= drop_q | in_packet_q;
    end else if (take) begin
      in_packet_q <= ~drop_q & ~s_axis_tlast;
      drop_q <= drop_q & ~s_axis_tlast;
    end
  end

endmodule
