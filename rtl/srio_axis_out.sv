// Fabric output stream

module srio_axis_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [127:0] read_data,
  input  logic [4:0]   read_bytes,
  input  logic         read_last,
  input  logic [1:0]   read_prio,
  input  logic         read_stop,
  output logic         quiet,
  output logic         packet_done,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser
);

  logic in_packet_q;
  logic start_allowed_q;
  logic offer;

  // Offer a new packet only while no flush is pending. A beat once offered
  // counts as a packet in progress, so tvalid never falls before its handshake.
  assign offer = in_packet_q | start_allowed_q;
  assign m_axis_tvalid = read_valid & offer & port_enable;
  assign read_ready = m_axis_tready & offer & port_enable;
  assign packet_done = m_axis_tvalid & m_axis_tready & read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q <= 1'b0;
      start_allowed_q <= 1'b0;
    end else begin
      start_allowed_q <= ~read_stop;
      if (m_axis_tvalid) begin
        in_packet_q <= ~(m_axis_tready & read_last);
      end
    end
  end

  // let a flush through once no packet is in progress
  assign quiet = ~in_packet_q & ~start_allowed_q;

  // drive the beat
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      m_axis_tkeep[k] = 5'(k) < read_bytes;
    end
  end

  assign m_axis_tdata = read_data;
  assign m_axis_tlast = read_last;
  assign m_axis_tuser = read_prio;

endmodule
