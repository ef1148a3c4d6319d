// Inbound queue beat assembly toward the inbound FIFO

module srio_iq_beats
  import srio_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  // halves read from a bank
  input  logic         push_valid,
  input  logic [1:0]   push_queue,
  input  logic [1:0]   push_half,
  input  logic [1:0]   push_last,
  input  logic [3:0]   push_low_bytes,
  input  logic [3:0]   push_high_bytes,
  input  logic [127:0] push_data,
  input  logic         flush,
  output logic [3:0]   buffer_count,
  // inbound FIFO write side
  output logic         ififo_wr_valid,
  input  logic         ififo_wr_ready,
  output logic [127:0] ififo_wr_data,
  output logic [4:0]   ififo_wr_bytes,
  output logic         ififo_wr_last,
  output logic [1:0]   ififo_wr_prio,
  output logic         busy
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [3:0]  bytes;
  } half_t;

  half_t      entry_q [DEPTH];
  logic [1:0] entry_prio_q [DEPTH];
  logic [2:0] read_q;
  logic [2:0] write_q;
  logic [3:0] count_q;

  half_t      incoming [2];
  logic [1:0] pushes;
  half_t      head;
  half_t      second;
  logic       beat_ready;
  logic       load;
  logic [1:0] pops;

  // order the pushed halves, low half first
  always_comb begin
    incoming[0].data = push_data[63:0];
    incoming[0].last = push_last[0];
    incoming[0].bytes = push_low_bytes;
    incoming[1].data = push_data[127:64];
    incoming[1].last = push_last[1];
    incoming[1].bytes = push_high_bytes;
    pushes = '0;
    if (push_valid) begin
      pushes = {1'b0, push_half[0]} + {1'b0, push_half[1]};
    end
    if (~push_half[0]) begin
      incoming[0] = incoming[1];
    end
  end

  // pair halves into beats, a packet's last half ends its beat
  assign head = entry_q[read_q];
  assign second = entry_q[read_q + 3'd1];
  assign beat_ready = (count_q != '0) & (head.last | (count_q >= 4'd2));
  assign load = beat_ready & (~ififo_wr_valid | ififo_wr_ready);
  assign pops = ~load ? 2'd0 : head.last ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      read_q <= read_q + {1'b0, pops};
      write_q <= write_q + {1'b0, pushes};
      count_q <= count_q + {2'b0, pushes} - {2'b0, pops};
    end
  end

  always_ff @(posedge clk) begin
    if (pushes != '0) begin
      entry_q[write_q] <= incoming[0];
      entry_prio_q[write_q] <= push_queue;
    end
    if (pushes == 2'd2) begin
      entry_q[write_q + 3'd1] <= incoming[1];
      entry_prio_q[write_q + 3'd1] <= push_queue;
    end
  end

  // register the beat toward the FIFO
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      ififo_wr_valid <= 1'b0;
    end else if (~ififo_wr_valid | ififo_wr_ready) begin
      ififo_wr_valid <= beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ififo_wr_data <= {head.last ? 64'h0 : second.data, head.data};
      ififo_wr_bytes <= head.last ? {1'b0, head.bytes} : 5'd8 + {1'b0, second.bytes};
      ififo_wr_last <= head.last | second.last;
      ififo_wr_prio <= entry_prio_q[read_q];
    end
  end

  assign buffer_count = count_q;
  assign busy = (count_q != '0) | ififo_wr_valid;

endmodule
