// Holds every reset low, releases it and checks that no control output of the top is unknown.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 6; // cycles for an asserted reset to reach every register
  localparam int AFTER_CYCLES = 64;
  localparam int READY_CYCLES = 8;

  logic        core_clk = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  lane_rst_n = '1;
  wire         cmd_ready;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire  [55:0] scan_out;

  // CLOCKS
  // The lanes run at their own phases against the core.
  always #3.75 core_clk = ~core_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.3 * lane + 0.4);
      forever #4.0 lane_clk[lane] = ~lane_clk[lane];
    end
  end

  trg_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane1_clk   (lane_clk[1]),
    .lane2_clk   (lane_clk[2]),
    .lane3_clk   (lane_clk[3]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane0_data  (48'd0),
    .lane1_data  (48'd0),
    .lane2_data  (48'd0),
    .lane3_data  (48'd0),
    .lane0_frame (1'b0),
    .lane1_frame (1'b0),
    .lane2_frame (1'b0),
    .lane3_frame (1'b0),
    .lane0_sync  (1'b0),
    .lane1_sync  (1'b0),
    .lane2_sync  (1'b0),
    .lane3_sync  (1'b0),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (32'd0),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b0),
    .rec_data    (rec_data),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (56'd0),
    .scan_out    (scan_out)
  );

  // CHECKS
  // rec_ready stays low, so an unknown rec_valid can't be cleared by a pop after the reset.
  typedef enum int {CMD_READY_IN_RESET, REC_VALID_IN_RESET, CMD_READY, REC_VALID, REC_DATA, SCAN_OUT,
                    HIT_VALID, HIT_LIVE, SUM_VALID, READY_RISES, ITEMS} item_t;
  string names [ITEMS] = '{"cmd_ready_in_reset", "rec_valid_in_reset", "cmd_ready", "rec_valid",
                           "rec_data", "scan_out", "hit_valid", "hit_live", "sum_valid", "ready_rises"};
  int bad [ITEMS];
  int checked [ITEMS];
  int first_bad [ITEMS];

  function automatic void record(item_t item, logic passed, int cycle);
    checked[item]++;
    if (!passed) begin
      if (bad[item] == 0) begin
        first_bad[item] = cycle;
      end
      bad[item]++;
    end
  endfunction

  initial begin
    automatic int ready_cycle = -1;

    // Every reset falls shortly after time zero, so that each asynchronous reset sees an edge.
    #0.5 core_rst_n = 1'b0;
    lane_rst_n = '0;

    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= SETTLE_CYCLES) begin
        record(CMD_READY_IN_RESET, cmd_ready === 1'b0, cycle);
        record(REC_VALID_IN_RESET, rec_valid === 1'b0, cycle);
      end
    end

    // Release away from every clock edge.
    #1.1 core_rst_n = 1'b1;
    lane_rst_n = '1;

    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge core_clk);
      record(CMD_READY, !$isunknown(cmd_ready), cycle);
      record(REC_VALID, !$isunknown(rec_valid), cycle);
      record(REC_DATA, rec_valid !== 1'b1 || !$isunknown(rec_data), cycle);
      record(SCAN_OUT, !$isunknown(scan_out), cycle);
      record(HIT_VALID, !$isunknown(dut.hit_valid), cycle);
      record(HIT_LIVE, !$isunknown(dut.hit_live), cycle);
      record(SUM_VALID, !$isunknown(dut.sum_valid), cycle);
      if (ready_cycle < 0 && cmd_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    record(READY_RISES, ready_cycle >= 0 && ready_cycle < READY_CYCLES, ready_cycle);

    // RESULTS
    begin
      automatic int failures = 0;
      for (int item = 0; item < ITEMS; item++) begin
        if (bad[item] == 0 && checked[item] > 0) begin
          $display("PASS %s %0d cycles checked", names[item], checked[item]);
        end else begin
          failures++;
          $display("FAIL %s %0d of %0d cycles wrong, first at cycle %0d", names[item], bad[item],
                   checked[item], first_bad[item]);
        end
      end
      $display("cmd_ready first high %0d cycles after the release", ready_cycle);
      if (failures > 0) begin
        $display("reset x: %0d failed", failures);
        $error("reset x failed");
      end else begin
        $display("reset x: all passed");
      end
    end
    $finish;
  end

endmodule
