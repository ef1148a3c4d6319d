// Receive response queue toward the transmit unit

module srio_rx_response
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  response_valid,
  input  logic [12:0] response0,
  input  logic [12:0] response1,
  output logic        ack_req_valid,
  output logic [2:0]  ack_req_stype0,
  output logic [4:0]  ack_req_param0,
  output logic [4:0]  ack_req_param1
);

  localparam int DEPTH = 4;

  logic [12:0] entry_q [DEPTH];
  logic [1:0]  read_q;
  logic [1:0]  write_q;
  logic [2:0]  count_q;
  bit          reset_seen_q;

  logic [12:0] first_new;
  logic        first_valid;
  logic        second_valid;
  logic        pop;
  logic [1:0]  pushes;
  logic [12:0] push_entry [2];
  logic [12:0] send;
  logic        send_valid;

  // order new responses, slot 0 first
  assign first_valid = |response_valid;
  assign first_new = response_valid[0] ? response0 : response1;
  assign second_valid = &response_valid;

  // send the oldest waiting response, queue the rest
  always_comb begin
    pop = count_q != '0;
    send_valid = pop | first_valid;
    send = pop ? entry_q[read_q] : first_new;
    push_entry[0] = first_new;
    push_entry[1] = response1;
    pushes = '0;
    if (pop) begin
      pushes = {1'b0, first_valid} + {1'b0, second_valid};
    end else if (second_valid) begin
      push_entry[0] = response1;
      pushes = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      ack_req_valid <= 1'b0;
    end else begin
      read_q <= read_q + {1'b0, pop};
      write_q <= write_q + pushes;
      count_q <= count_q + {1'b0, pushes} - {2'b0, pop};
      ack_req_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pushes != '0) begin
      entry_q[write_q] <= push_entry[0];
    end
    if (pushes == 2'd2) begin
      entry_q[write_q + 2'd1] <= push_entry[1];
    end
    {ack_req_stype0, ack_req_param0, ack_req_param1} <= send;
  end

  // Check that responses never outrun the queue, from the first reset on. The flag is a
  // two-state variable, so it starts at zero whatever the power-up state of the logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end else if (reset_seen_q) begin
      assert (count_q + {1'b0, pushes} - {2'b0, pop} <= 3'(DEPTH));
    end
  end

endmodule
