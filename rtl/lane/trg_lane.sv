// Lane partition of the trigger: one ADC lane of 16 channels.
module trg_lane #(
  parameter int HIT_FIFO_DEPTH = 8
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [47:0] lane_data,
  input  logic        lane_frame,
  input  logic        lane_sync,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [63:0] hit_data,
  output logic [31:0] hit_time,
  output logic        hit_live,
  output logic        sum_valid,
  output logic [1:0]  sum_word,
  output logic [7:0]  sum_tick,
  output logic [71:0] sum_data,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ASSERTION ENABLE
  // A shift leaves scan data in every flop, so the checks stay off from test
  // mode until a core reset has been applied. Only assertions read this flop,
  // and synthesis removes it.
  logic shifted;
  logic checks_on;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shifted <= 1'b0;
    end else if (test_mode) begin
      shifted <= 1'b1;
    end
  end

  assign checks_on = !test_mode && !shifted;

  // LANE CAPTURE AND CROSSING
  logic        lane_reset_n;
  logic [49:0] capture_word;
  logic        lane_run;
  logic        fifo_valid;
  logic [49:0] fifo_word;
  logic        overflow;
  logic        write_stalled;

  lane_capture u_capture (
    .lane_clk     (lane_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .lane_data    (lane_data),
    .lane_frame   (lane_frame),
    .lane_sync    (lane_sync),
    .lane_reset_n (lane_reset_n),
    .capture_word (capture_word)
  );

  lane_fifo u_lane_fifo (
    .lane_clk      (lane_clk),
    .lane_reset_n  (lane_reset_n),
    .lane_rst_n    (lane_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_word    (capture_word),
    .read_valid    (fifo_valid),
    .read_word     (fifo_word),
    .lane_run      (lane_run),
    .write_stalled (write_stalled),
    .overflow      (overflow)
  );

  // FRAMER
  logic        word_valid;
  logic [1:0]  word_index;
  logic [47:0] word_data;
  logic [31:0] word_tick;
  logic        word_live;
  logic        frame_start;
  logic        live;
  logic [31:0] tick;
  logic        frame_error;
  logic        sync_error;
  logic        lane_stopped;

  lane_framer u_framer (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_run      (lane_run),
    .scan_en       (scan_en),
    .in_valid      (fifo_valid),
    .in_word       (fifo_word),
    .write_stalled (write_stalled),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .word_tick     (word_tick),
    .word_live     (word_live),
    .frame_start   (frame_start),
    .live          (live),
    .tick          (tick),
    .frame_error   (frame_error),
    .sync_error    (sync_error),
    .lane_stopped  (lane_stopped)
  );

  // REGISTERS
  logic [15:0][12:0] threshold_next;
  logic [15:0]       channel_enable;
  logic [3:0]        baseline_shift;
  logic [6:0]        boxcar_length;
  logic [11:0]       pulse_limit_next;
  logic              boxcar_clear;
  logic [5:0]        drop_count;

  lane_config #(
    .HIT_FIFO_DEPTH (HIT_FIFO_DEPTH)
  ) u_config (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .checks_on        (checks_on),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .frame_start      (frame_start),
    .overflow         (overflow),
    .frame_error      (frame_error),
    .sync_error       (sync_error),
    .lane_stopped     (lane_stopped),
    .live             (live),
    .tick             (tick),
    .drop_count       (drop_count),
    .threshold_next   (threshold_next),
    .channel_enable   (channel_enable),
    .baseline_shift   (baseline_shift),
    .boxcar_length    (boxcar_length),
    .pulse_limit_next (pulse_limit_next),
    .boxcar_clear     (boxcar_clear)
  );

  // CHANNEL PIPES
  logic [3:0][11:0] baseline;
  logic [3:0]       record_valid;
  logic [3:0]       record_late;
  logic [3:0][28:0] record_data;

  channel_pipe #(
    .SAMPLE (2'd0)
  ) u_pipe0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (!lane_run),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_live        (word_live),
    .sample           (word_data[11:0]),
    .word_tick        (word_tick[11:0]),
    .threshold_next   ({threshold_next[12], threshold_next[8], threshold_next[4], threshold_next[0]}),
    .enable           ({channel_enable[12], channel_enable[8], channel_enable[4], channel_enable[0]}),
    .baseline_shift   (baseline_shift),
    .pulse_limit_next (pulse_limit_next),
    .baseline         (baseline[0]),
    .record_valid     (record_valid[0]),
    .record_late      (record_late[0]),
    .record_data      (record_data[0])
  );

  channel_pipe #(
    .SAMPLE (2'd1)
  ) u_pipe1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (!lane_run),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_live        (word_live),
    .sample           (word_data[23:12]),
    .word_tick        (word_tick[11:0]),
    .threshold_next   ({threshold_next[13], threshold_next[9], threshold_next[5], threshold_next[1]}),
    .enable           ({channel_enable[13], channel_enable[9], channel_enable[5], channel_enable[1]}),
    .baseline_shift   (baseline_shift),
    .pulse_limit_next (pulse_limit_next),
    .baseline         (baseline[1]),
    .record_valid     (record_valid[1]),
    .record_late      (record_late[1]),
    .record_data      (record_data[1])
  );

  channel_pipe #(
    .SAMPLE (2'd2)
  ) u_pipe2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (!lane_run),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_live        (word_live),
    .sample           (word_data[35:24]),
    .word_tick        (word_tick[11:0]),
    .threshold_next   ({threshold_next[14], threshold_next[10], threshold_next[6], threshold_next[2]}),
    .enable           ({channel_enable[14], channel_enable[10], channel_enable[6], channel_enable[2]}),
    .baseline_shift   (baseline_shift),
    .pulse_limit_next (pulse_limit_next),
    .baseline         (baseline[2]),
    .record_valid     (record_valid[2]),
    .record_late      (record_late[2]),
    .record_data      (record_data[2])
  );

  channel_pipe #(
    .SAMPLE (2'd3)
  ) u_pipe3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (!lane_run),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_live        (word_live),
    .sample           (word_data[47:36]),
    .word_tick        (word_tick[11:0]),
    .threshold_next   ({threshold_next[15], threshold_next[11], threshold_next[7], threshold_next[3]}),
    .enable           ({channel_enable[15], channel_enable[11], channel_enable[7], channel_enable[3]}),
    .baseline_shift   (baseline_shift),
    .pulse_limit_next (pulse_limit_next),
    .baseline         (baseline[3]),
    .record_valid     (record_valid[3]),
    .record_late      (record_late[3]),
    .record_data      (record_data[3])
  );

  // HIT PORT
  hit_fifo #(
    .HIT_FIFO_DEPTH (HIT_FIFO_DEPTH)
  ) u_hit_fifo (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .checks_on    (checks_on),
    .live         (live),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_live    (word_live),
    .word_tick    (word_tick),
    .record_valid (record_valid),
    .record_late  (record_late),
    .record_data  (record_data),
    .hit_ready    (hit_ready),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_time     (hit_time),
    .hit_live     (hit_live),
    .drop_count   (drop_count)
  );

  // SLOW SUMS
  boxcar u_boxcar (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .checks_on     (checks_on),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_live     (word_live),
    .word_data     (word_data),
    .word_tick     (word_tick[7:0]),
    .live          (live),
    .baseline      (baseline),
    .boxcar_length (boxcar_length),
    .boxcar_clear  (boxcar_clear),
    .sum_valid     (sum_valid),
    .sum_word      (sum_word),
    .sum_tick      (sum_tick),
    .sum_data      (sum_data)
  );

endmodule
