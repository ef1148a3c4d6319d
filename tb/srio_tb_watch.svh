// Checkers bound to cells and units of srio_port

// count the rising edges at a clock gate's output
module srio_gate_watch (
  input logic GCLK
);

  import srio_tb_pkg::*;

  int index;

  initial begin
    index = register_gate($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (watch_armed) begin
      gate_edges[index]++;
    end
  end

endmodule

// every clock edge of a 256x64 bank falls on an access
module srio_ram_watch (
  input logic clk,
  input logic ce_in
);

  import srio_tb_pkg::*;

  int index;

  initial begin
    index = register_memory($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (watch_armed) begin
      memory_edges[index]++;
      if (ce_in !== 1'b1) begin
        memory_idle_edge(index, "clk", ce_in);
      end
    end
  end

endmodule

// every edge of each port of a two-clock macro falls on an access of that port
module srio_regfile_watch (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);

  import srio_tb_pkg::*;

  int index;

  initial begin
    index = register_memory($sformatf("%m"));
  end

  always @(posedge wclk) begin
    if (watch_armed) begin
      memory_edges[index]++;
      if (wen_in !== 1'b1) begin
        memory_idle_edge(index, "wclk", wen_in);
      end
    end
  end

  always @(posedge rclk) begin
    if (watch_armed) begin
      memory_edges[index]++;
      if (ren_in !== 1'b1) begin
        memory_idle_edge(index, "rclk", ren_in);
      end
    end
  end

endmodule

// slot 0 of the replay buffer writes even addresses only
module srio_replay_watch (
  input logic       clk,
  input logic       rst,
  input logic       write_phase,
  input logic [1:0] wr_valid,
  input logic [9:0] wr_addr0
);

  import srio_tb_pkg::*;

  initial begin
    replay_watches++;
  end

  always @(posedge clk) begin
    if (watch_armed && rst === 1'b0 && write_phase === 1'b1 && wr_valid[0] === 1'b1) begin
      replay_slot0_writes++;
      if (wr_addr0[0] !== 1'b0) begin
        replay_odd_write($sformatf("%m"), wr_addr0);
      end
    end
  end

endmodule
