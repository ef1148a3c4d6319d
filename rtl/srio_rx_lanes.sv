// Receive lane and retiming registers

module srio_rx_lanes
  import srio_pkg::*;
#(
  parameter int DRAIN_CYCLES = 5
) (
  input  logic        clk,
  input  logic        clk_rx,
  input  logic        rst,
  input  logic [63:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_kind,
  input  logic        link_drop,
  output logic        gate_rx_en,
  output logic [63:0] retime_data_q,
  output logic [3:0]  retime_kind_q
);

  logic [63:0] lane_data_q;
  logic [3:0]  lane_kind_q;
  logic [2:0]  drain_q;
  logic        lane_busy;

  // register lane symbols at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_kind_q <= {KIND_IDLE, KIND_IDLE};
    end else begin
      lane_kind_q <= pcs_rx_kind;
    end
  end

  always_ff @(posedge clk) begin
    lane_data_q <= pcs_rx_data;
  end

  // open the receive gate on any non-idle kind
  assign lane_busy = |lane_kind_q;

  // Keep the gate open until the pipeline has drained. A link drop loads the
  // counter too, so that a packet cut by the drop is aborted in the queue even
  // when the lanes went idle first. The drop stays off the enable, whose path
  // from the lane registers is one of the architecture's single-cycle paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
    end else if (lane_busy | link_drop) begin
      drain_q <= 3'(DRAIN_CYCLES);
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  assign gate_rx_en = lane_busy | (drain_q != '0);

  // retime behind the receive gate
  always_ff @(posedge clk_rx) begin
    if (rst) begin
      retime_kind_q <= {KIND_IDLE, KIND_IDLE};
    end else begin
      retime_kind_q <= lane_kind_q;
    end
  end

  always_ff @(posedge clk_rx) begin
    retime_data_q <= lane_data_q;
  end

endmodule
