// Shifts a random pattern through every scan chain of one level and checks each chain's length.
`timescale 1ns/1ps
`include "chains.svh"

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int CYCLES = `SCAN_LONGEST + 64;
  localparam int LENGTHS [WIDTH] = `SCAN_LENGTHS;

  logic             scan_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [CYCLES];
  logic [WIDTH-1:0] seen [CYCLES];

  // DESIGN IN SHIFT MODE
`ifdef SCAN_TOP
  trg_top dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .lane0_clk   (1'b0),
    .lane1_clk   (1'b0),
    .lane2_clk   (1'b0),
    .lane3_clk   (1'b0),
    .lane0_rst_n (1'b1),
    .lane1_rst_n (1'b1),
    .lane2_rst_n (1'b1),
    .lane3_rst_n (1'b1),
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
    .cmd_data    (32'd0),
    .rec_ready   (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // The top's test muxes give the partition scan_clk on both clock pins in this mode.
  trg_lane dut (
    .lane_clk   (scan_clk),
    .core_clk   (scan_clk),
    .lane_rst_n (1'b1),
    .core_rst_n (1'b1),
    .lane_data  (48'd0),
    .lane_frame (1'b0),
    .lane_sync  (1'b0),
    .hit_ready  (1'b0),
    .cfg_write  (1'b0),
    .cfg_read   (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // Every flop starts unknown, so the first known bit at a chain's output marks its length.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = {$urandom, $urandom};
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #25 scan_clk = 1'b1;
      #25 scan_clk = 1'b0;
      seen[cycle] = scan_out;
    end
    check_chains();
    $finish;
  end

  // CHECK
  task automatic check_chains();
    int failures = 0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      int length = -1;
      int wrong = 0;
      int first_wrong = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (length < 0 && !$isunknown(seen[cycle][bit_index])) begin
          length = cycle + 1;
        end
      end
      if (length > 0) begin
        for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
          if (seen[cycle][bit_index] !== pattern[cycle - length + 1][bit_index]) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = cycle;
            end
          end
        end
      end
      if (length == LENGTHS[bit_index] && wrong == 0) begin
        $display("PASS chain_%0d %0d flops, %0d bits out as shifted in", bit_index, length,
                 CYCLES - length + 1);
      end else begin
        failures++;
        if (wrong > 0) begin
          $display("FAIL chain_%0d %0d flops seen, %0d expected, %0d of %0d bits wrong, first at cycle %0d",
                   bit_index, length, LENGTHS[bit_index], wrong, CYCLES - length + 1, first_wrong);
        end else begin
          $display("FAIL chain_%0d %0d flops seen, %0d expected", bit_index, length, LENGTHS[bit_index]);
        end
      end
    end
    if (failures > 0) begin
      $display("scan shift: %0d of %0d chains failed", failures, WIDTH);
      $error("scan shift failed");
    end else begin
      $display("scan shift: all %0d chains passed", WIDTH);
    end
  endtask

endmodule
