// Inbound queues

module srio_iq
  import srio_pkg::*;
(
  input  logic         clk_queue,
  input  logic         rst,
  input  logic         scan_en,
  // words from the receive unit
  input  logic         iq_wr_valid,
  input  logic [63:0]  iq_wr_data,
  input  logic [3:0]   iq_wr_bytes,
  input  logic         iq_wr_first,
  input  logic [1:0]   iq_wr_prio,
  input  logic         iq_commit,
  input  logic         iq_abort,
  output logic [3:0]   iq_room,
  // inbound FIFO write side
  output logic         ififo_wr_valid,
  input  logic         ififo_wr_ready,
  output logic [127:0] ififo_wr_data,
  output logic [4:0]   ififo_wr_bytes,
  output logic         ififo_wr_last,
  output logic [1:0]   ififo_wr_prio,
  input  logic         iq_read_commit,
  input  logic         iq_read_rewind,
  output logic         gate_queue_en
);

  logic         stage_valid_q;
  logic [63:0]  stage_data_q;
  logic [3:0]   stage_bytes_q;
  logic         stage_first_q;
  logic [1:0]   stage_prio_q;
  logic         stage_commit_q;
  logic         stage_abort_q;
  logic         write_phase;
  logic [3:0]   bank_wr_valid;
  logic [8:0]   bank_wr_half;
  logic [3:0]   bank_wr_cancel;
  logic [3:0]   bank_rd_issue;
  logic [7:0]   bank_rd_line;
  logic [127:0] bank_rd_data [4];
  logic [3:0]   bank_busy;
  logic [3:0]   buffer_count;
  logic         push_valid;
  logic [1:0]   push_queue;
  logic [1:0]   push_half;
  logic [1:0]   push_last;
  logic [3:0]   push_low_bytes;
  logic [3:0]   push_high_bytes;
  logic         flush;
  logic         control_busy;
  logic         beats_busy;

  // stage the words at the queue boundary
  always_ff @(posedge clk_queue) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      stage_commit_q <= 1'b0;
      stage_abort_q <= 1'b0;
    end else begin
      stage_valid_q <= iq_wr_valid;
      stage_commit_q <= iq_commit;
      stage_abort_q <= iq_abort;
    end
  end

  always_ff @(posedge clk_queue) begin
    stage_data_q <= iq_wr_data;
    stage_bytes_q <= iq_wr_bytes;
    stage_first_q <= iq_wr_first;
    stage_prio_q <= iq_wr_prio;
  end

  srio_iq_control u_control (
    .clk             (clk_queue),
    .rst             (rst),
    .iq_wr_valid     (stage_valid_q),
    .iq_wr_bytes     (stage_bytes_q),
    .iq_wr_first     (stage_first_q),
    .iq_wr_prio      (stage_prio_q),
    .iq_commit       (stage_commit_q),
    .iq_abort        (stage_abort_q),
    .iq_room         (iq_room),
    .iq_read_commit  (iq_read_commit),
    .iq_read_rewind  (iq_read_rewind),
    .write_phase     (write_phase),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_half    (bank_wr_half),
    .bank_wr_cancel  (bank_wr_cancel),
    .bank_rd_issue   (bank_rd_issue),
    .bank_rd_line    (bank_rd_line),
    .buffer_count    (buffer_count),
    .push_valid      (push_valid),
    .push_queue      (push_queue),
    .push_half       (push_half),
    .push_last       (push_last),
    .push_low_bytes  (push_low_bytes),
    .push_high_bytes (push_high_bytes),
    .flush           (flush),
    .busy            (control_busy)
  );

  srio_iq_bank u_bank0 (
    .clk         (clk_queue),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_phase (write_phase),
    .wr_valid    (bank_wr_valid[0]),
    .wr_half     (bank_wr_half),
    .wr_data     (stage_data_q),
    .wr_cancel   (bank_wr_cancel[0]),
    .wr_commit   (stage_commit_q),
    .rd_issue    (bank_rd_issue[0]),
    .rd_line     (bank_rd_line),
    .rd_data_q   (bank_rd_data[0]),
    .busy        (bank_busy[0])
  );

  srio_iq_bank u_bank1 (
    .clk         (clk_queue),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_phase (write_phase),
    .wr_valid    (bank_wr_valid[1]),
    .wr_half     (bank_wr_half),
    .wr_data     (stage_data_q),
    .wr_cancel   (bank_wr_cancel[1]),
    .wr_commit   (stage_commit_q),
    .rd_issue    (bank_rd_issue[1]),
    .rd_line     (bank_rd_line),
    .rd_data_q   (bank_rd_data[1]),
    .busy        (bank_busy[1])
  );

  srio_iq_bank u_bank2 (
    .clk         (clk_queue),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_phase (write_phase),
    .wr_valid    (bank_wr_valid[2]),
    .wr_half     (bank_wr_half),
    .wr_data     (stage_data_q),
    .wr_cancel   (bank_wr_cancel[2]),
    .wr_commit   (stage_commit_q),
    .rd_issue    (bank_rd_issue[2]),
    .rd_line     (bank_rd_line),
    .rd_data_q   (bank_rd_data[2]),
    .busy        (bank_busy[2])
  );

  srio_iq_bank u_bank3 (
    .clk         (clk_queue),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_phase (write_phase),
    .wr_valid    (bank_wr_valid[3]),
    .wr_half     (bank_wr_half),
    .wr_data     (stage_data_q),
    .wr_cancel   (bank_wr_cancel[3]),
    .wr_commit   (stage_commit_q),
    .rd_issue    (bank_rd_issue[3]),
    .rd_line     (bank_rd_line),
    .rd_data_q   (bank_rd_data[3]),
    .busy        (bank_busy[3])
  );

  srio_iq_beats u_beats (
    .clk             (clk_queue),
    .rst             (rst),
    .push_valid      (push_valid),
    .push_queue      (push_queue),
    .push_half       (push_half),
    .push_last       (push_last),
    .push_low_bytes  (push_low_bytes),
    .push_high_bytes (push_high_bytes),
    .push_data       (bank_rd_data[push_queue]),
    .flush           (flush),
    .buffer_count    (buffer_count),
    .ififo_wr_valid  (ififo_wr_valid),
    .ififo_wr_ready  (ififo_wr_ready),
    .ififo_wr_data   (ififo_wr_data),
    .ififo_wr_bytes  (ififo_wr_bytes),
    .ififo_wr_last   (ififo_wr_last),
    .ififo_wr_prio   (ififo_wr_prio),
    .busy            (beats_busy)
  );

  // a queue write or read next cycle, or a stage still valid
  assign gate_queue_en = iq_wr_valid | iq_commit | iq_abort | control_busy | (|bank_busy) | beats_busy;

endmodule
