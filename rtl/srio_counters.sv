// Event counters

module srio_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        ev_rx_accepted,
  input  logic [5:0]  ev_tx_released,
  input  logic        ev_rx_not_accepted,
  input  logic        ev_rx_retry,
  input  logic        ev_tx_retry,
  input  logic        ev_tx_error,
  input  logic        ev_dest_drop,
  input  logic        ev_tx_drop,

  output logic [15:0] rx_packets,
  output logic [15:0] tx_packets,
  output logic [15:0] rx_errors,
  output logic [15:0] rx_retries,
  output logic [15:0] tx_retries,
  output logic [15:0] tx_errors,
  output logic [15:0] dest_drops,
  output logic [15:0] tx_drops
);

  localparam int COUNTERS = 8;

  logic [15:0] count_q [COUNTERS];
  logic [5:0]  increment [COUNTERS];

  // order as in the register map
  assign increment[0] = 6'(ev_rx_accepted);
  assign increment[1] = ev_tx_released;
  assign increment[2] = 6'(ev_rx_not_accepted);
  assign increment[3] = 6'(ev_rx_retry);
  assign increment[4] = 6'(ev_tx_retry);
  assign increment[5] = 6'(ev_tx_error);
  assign increment[6] = 6'(ev_dest_drop);
  assign increment[7] = 6'(ev_tx_drop);

  // count and wrap, a clear wins
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst || clear) begin
        count_q[i] <= '0;
      end else begin
        count_q[i] <= count_q[i] + 16'(increment[i]);
      end
    end
  end

  assign rx_packets = count_q[0];
  assign tx_packets = count_q[1];
  assign rx_errors = count_q[2];
  assign rx_retries = count_q[3];
  assign tx_retries = count_q[4];
  assign tx_errors = count_q[5];
  assign dest_drops = count_q[6];
  assign tx_drops = count_q[7];

endmodule
