// Marudi-TRG trigger top: four lane partitions, the merge tree, S1 and S2 logic and the record stream.
module trg_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,
  input  logic        lane0_rst_n,
  input  logic        lane1_rst_n,
  input  logic        lane2_rst_n,
  input  logic        lane3_rst_n,
  input  logic [47:0] lane0_data,
  input  logic [47:0] lane1_data,
  input  logic [47:0] lane2_data,
  input  logic [47:0] lane3_data,
  input  logic        lane0_frame,
  input  logic        lane1_frame,
  input  logic        lane2_frame,
  input  logic        lane3_frame,
  input  logic        lane0_sync,
  input  logic        lane1_sync,
  input  logic        lane2_sync,
  input  logic        lane3_sync,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [55:0] scan_in,  // bits 55:40 feed the top chains stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [55:0] scan_out
);

  // CLOCK ROOTS
  logic       clk;
  logic [3:0] lane_clk;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_mux u_lane0_clock_mux (
    .func_clk  (lane0_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[0])
  );

  clock_mux u_lane1_clock_mux (
    .func_clk  (lane1_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[1])
  );

  clock_mux u_lane2_clock_mux (
    .func_clk  (lane2_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[2])
  );

  clock_mux u_lane3_clock_mux (
    .func_clk  (lane3_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[3])
  );

  // CORE RESET
  // The partitions take the first retiming flop and the top logic the second, so the partitions
  // leave reset one core cycle before the top logic. Their framers take a first lane word two core
  // cycles after their release, when the lane reset synchronizer that the core reset clears lets go.
  // In test mode the raw pin drives both, so that scan shift never resets through a chain flop.
  logic reset_synced_n;
  logic reset_partition_q;
  logic reset_top_q;
  logic reset_partition_n;
  logic rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_synced_n)
  );

  always_ff @(posedge clk or negedge reset_synced_n) begin
    if (!reset_synced_n) begin
      reset_partition_q <= 1'b0;
      reset_top_q       <= 1'b0;
    end else begin
      reset_partition_q <= 1'b1;
      reset_top_q       <= reset_partition_q;
    end
  end

  reset_mux u_partition_reset_mux (
    .func_rst_n (reset_partition_q),
    .test_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (reset_partition_n)
  );

  reset_mux u_top_reset_mux (
    .func_rst_n (reset_top_q),
    .test_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_n)
  );

  // ASSERTION ENABLE
  // A shift leaves scan data in every flop, so the assertions stay off in test mode and from then
  // until the next core reset, and come on in the cycle after its release. Only assertions read
  // these flops, so synthesis removes them.
  logic test_seen;        // test mode since the last core reset
  logic reset_released;
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_seen      <= 1'b0;
      reset_released <= 1'b0;
    end else begin
      test_seen      <= test_seen || test_mode;
      reset_released <= 1'b1;
    end
  end

  assign checks_on = reset_released && !test_seen && !test_mode;

  // PARTITIONS
  logic [3:0]   lane_rst_n;
  logic [191:0] lane_data;
  logic [3:0]   lane_frame;
  logic [3:0]   lane_sync;
  logic [3:0]   hit_valid;
  logic [3:0]   hit_ready;
  logic [255:0] hit_data;
  logic [127:0] hit_time;
  logic [3:0]   hit_live;
  logic [3:0]   sum_valid;
  logic [7:0]   sum_word;
  logic [31:0]  sum_tick;
  logic [287:0] sum_data;
  logic [3:0]   cfg_write;
  logic [3:0]   cfg_read;
  logic [31:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic [127:0] cfg_rdata;

  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};
  assign lane_sync  = {lane3_sync, lane2_sync, lane1_sync, lane0_sync};

  trg_lane u_lane0 (
    .lane_clk   (lane_clk[0]),
    .lane_rst_n (lane_rst_n[0]),
    .lane_data  (lane_data[47:0]),
    .lane_frame (lane_frame[0]),
    .lane_sync  (lane_sync[0]),
    .core_clk   (clk),
    .core_rst_n (reset_partition_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:0]),
    .scan_out   (scan_out[9:0]),
    .hit_valid  (hit_valid[0]),
    .hit_ready  (hit_ready[0]),
    .hit_data   (hit_data[63:0]),
    .hit_time   (hit_time[31:0]),
    .hit_live   (hit_live[0]),
    .sum_valid  (sum_valid[0]),
    .sum_word   (sum_word[1:0]),
    .sum_tick   (sum_tick[7:0]),
    .sum_data   (sum_data[71:0]),
    .cfg_write  (cfg_write[0]),
    .cfg_read   (cfg_read[0]),
    .cfg_addr   (cfg_addr[7:0]),
    .cfg_wdata  (cfg_wdata[31:0]),
    .cfg_rdata  (cfg_rdata[31:0])
  );

  trg_lane u_lane1 (
    .lane_clk   (lane_clk[1]),
    .lane_rst_n (lane_rst_n[1]),
    .lane_data  (lane_data[95:48]),
    .lane_frame (lane_frame[1]),
    .lane_sync  (lane_sync[1]),
    .core_clk   (clk),
    .core_rst_n (reset_partition_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:10]),
    .scan_out   (scan_out[19:10]),
    .hit_valid  (hit_valid[1]),
    .hit_ready  (hit_ready[1]),
    .hit_data   (hit_data[127:64]),
    .hit_time   (hit_time[63:32]),
    .hit_live   (hit_live[1]),
    .sum_valid  (sum_valid[1]),
    .sum_word   (sum_word[3:2]),
    .sum_tick   (sum_tick[15:8]),
    .sum_data   (sum_data[143:72]),
    .cfg_write  (cfg_write[1]),
    .cfg_read   (cfg_read[1]),
    .cfg_addr   (cfg_addr[15:8]),
    .cfg_wdata  (cfg_wdata[63:32]),
    .cfg_rdata  (cfg_rdata[63:32])
  );

  trg_lane u_lane2 (
    .lane_clk   (lane_clk[2]),
    .lane_rst_n (lane_rst_n[2]),
    .lane_data  (lane_data[143:96]),
    .lane_frame (lane_frame[2]),
    .lane_sync  (lane_sync[2]),
    .core_clk   (clk),
    .core_rst_n (reset_partition_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[29:20]),
    .scan_out   (scan_out[29:20]),
    .hit_valid  (hit_valid[2]),
    .hit_ready  (hit_ready[2]),
    .hit_data   (hit_data[191:128]),
    .hit_time   (hit_time[95:64]),
    .hit_live   (hit_live[2]),
    .sum_valid  (sum_valid[2]),
    .sum_word   (sum_word[5:4]),
    .sum_tick   (sum_tick[23:16]),
    .sum_data   (sum_data[215:144]),
    .cfg_write  (cfg_write[2]),
    .cfg_read   (cfg_read[2]),
    .cfg_addr   (cfg_addr[23:16]),
    .cfg_wdata  (cfg_wdata[95:64]),
    .cfg_rdata  (cfg_rdata[95:64])
  );

  trg_lane u_lane3 (
    .lane_clk   (lane_clk[3]),
    .lane_rst_n (lane_rst_n[3]),
    .lane_data  (lane_data[191:144]),
    .lane_frame (lane_frame[3]),
    .lane_sync  (lane_sync[3]),
    .core_clk   (clk),
    .core_rst_n (reset_partition_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:30]),
    .scan_out   (scan_out[39:30]),
    .hit_valid  (hit_valid[3]),
    .hit_ready  (hit_ready[3]),
    .hit_data   (hit_data[255:192]),
    .hit_time   (hit_time[127:96]),
    .hit_live   (hit_live[3]),
    .sum_valid  (sum_valid[3]),
    .sum_word   (sum_word[7:6]),
    .sum_tick   (sum_tick[31:24]),
    .sum_data   (sum_data[287:216]),
    .cfg_write  (cfg_write[3]),
    .cfg_read   (cfg_read[3]),
    .cfg_addr   (cfg_addr[31:24]),
    .cfg_wdata  (cfg_wdata[127:96]),
    .cfg_rdata  (cfg_rdata[127:96])
  );

  assign scan_out[55:40] = '0;

  // COMMANDS AND REGISTERS
  logic [3:0]  partition_mask;
  logic [4:0]  s1_window;
  logic [6:0]  s1_count_limit;
  logic [23:0] s2_threshold;
  logic [31:0] record_drops;
  logic [31:0] merge_drops;
  logic [15:0] s2_drops;
  logic [3:0]  hit_latency;
  logic [8:0]  s1_valid_count;
  logic [31:0] tree_watermark;
  logic        latency_clear;
  logic        map_request;
  logic        map_write;
  logic [7:0]  map_addr;
  logic [31:0] map_wdata;
  logic        map_done;
  logic [31:0] map_rdata;
  logic        readback_valid;
  logic [63:0] readback_record;
  logic        readback_taken;

  cmd_decoder u_cmd_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .map_request     (map_request),
    .map_write       (map_write),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_done        (map_done),
    .map_rdata       (map_rdata),
    .readback_valid  (readback_valid),
    .readback_record (readback_record),
    .readback_taken  (readback_taken),
    .partition_mask  (partition_mask),
    .s1_window       (s1_window),
    .s1_count_limit  (s1_count_limit),
    .s2_threshold    (s2_threshold),
    .record_drops    (record_drops),
    .merge_drops     (merge_drops),
    .s2_drops        (s2_drops),
    .hit_latency     (hit_latency),
    .s1_valid_count  (s1_valid_count),
    .watermark       (tree_watermark),
    .latency_clear   (latency_clear)
  );

  // MERGE TREE
  logic        merged_valid;
  logic [63:0] merged_record;

  merge_tree u_merge_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .checks_on      (checks_on),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_time       (hit_time),
    .hit_live       (hit_live),
    .hit_ready      (hit_ready),
    .partition_mask (partition_mask),
    .out_valid      (merged_valid),
    .out_record     (merged_record),
    .out_watermark  (tree_watermark),
    .merge_drops    (merge_drops),
    .latency_clear  (latency_clear),
    .hit_latency    (hit_latency)
  );

  // S1 COUNTER
  logic        s1_valid;
  logic [63:0] s1_record;
  logic [31:0] s1_time;

  s1_counter u_s1_counter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .checks_on      (checks_on),
    .hit_valid      (merged_valid),
    .hit_record     (merged_record),
    .hit_watermark  (tree_watermark),
    .window_setting (s1_window),
    .count_setting  (s1_count_limit),
    .s1_valid       (s1_valid),
    .s1_record      (s1_record),
    .s1_time        (s1_time)
  );

  // S2 FINDER
  // It registers the raw partition ports itself, so the used flags come from the ports too.
  logic        s2_valid;
  logic [31:0] s2_tick;
  logic [3:0]  s2_x;
  logic [3:0]  s2_y;

  s2_finder u_s2_finder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .checks_on    (checks_on),
    .sum_valid    (sum_valid),
    .sum_word     (sum_word),
    .sum_tick     (sum_tick),
    .sum_data     (sum_data),
    .hit_time     (hit_time),
    .used         (hit_live & partition_mask),
    .s2_threshold (s2_threshold),
    .s2_valid     (s2_valid),
    .s2_tick      (s2_tick),
    .s2_x         (s2_x),
    .s2_y         (s2_y)
  );

  // PAIRING ENGINE
  logic        event_valid;
  logic [63:0] event_record;
  logic        event_ready;

  pairing_engine u_pairing_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .checks_on    (checks_on),
    .s2_valid     (s2_valid),
    .s2_tick      (s2_tick),
    .s2_x         (s2_x),
    .s2_y         (s2_y),
    .s1_valid     (s1_valid),
    .s1_record    (s1_record),
    .s1_time      (s1_time),
    .map_request  (map_request),
    .map_write    (map_write),
    .map_addr     (map_addr),
    .map_wdata    (map_wdata),
    .map_done     (map_done),
    .map_rdata    (map_rdata),
    .event_valid  (event_valid),
    .event_record (event_record),
    .event_ready  (event_ready),
    .s1_count     (s1_valid_count),
    .s2_drops     (s2_drops)
  );

  // RECORD FIFO
  record_fifo u_record_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .checks_on       (checks_on),
    .readback_valid  (readback_valid),
    .readback_record (readback_record),
    .readback_taken  (readback_taken),
    .event_valid     (event_valid),
    .event_record    (event_record),
    .event_ready     (event_ready),
    .s1_valid        (s1_valid),
    .s1_record       (s1_record),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .record_drops    (record_drops)
  );

endmodule
