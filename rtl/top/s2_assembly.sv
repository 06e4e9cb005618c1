// Slow sums of one partition, gathered a tick at a time.
module s2_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         release_hold,
  input  logic         write,
  input  logic [1:0]   word,
  input  logic [7:0]   tick,
  input  logic [71:0]  data,
  output logic         hold_valid,
  output logic [7:0]   hold_tick,
  output logic [3:0]   hold_mask,        // words present in the held tick
  output logic [287:0] hold_data,
  output logic [21:0]  hold_total,
  output logic [17:0]  hold_peak,
  output logic [3:0]   hold_index,       // local channel of hold_peak
  output logic         commit,
  output logic [7:0]   commit_tick,
  output logic         overrun
);

  // ASSEMBLY
  // Word 3 is parked here only while the held tick still waits to be finalized.
  logic [287:0] part_data;
  logic [3:0]   part_mask;
  logic [7:0]   part_tick;
  logic [21:0]  part_total;
  logic [17:0]  part_peak;
  logic [3:0]   part_index;

  // WORD TOTAL AND PEAK
  logic [17:0] value [4];
  logic [19:0] word_total;
  logic [17:0] word_peak;
  logic [1:0]  word_lane;

  always_comb begin
    logic [17:0] low_peak;
    logic [17:0] high_peak;
    logic        low_pick;
    logic        high_pick;
    for (int j = 0; j < 4; j++) begin
      value[j] = data[18*j +: 18];
    end
    word_total = 20'(value[0]) + 20'(value[1]) + 20'(value[2]) + 20'(value[3]);
    low_pick = value[1] > value[0];
    high_pick = value[3] > value[2];
    low_peak = low_pick ? value[1] : value[0];
    high_peak = high_pick ? value[3] : value[2];
    if (high_peak > low_peak) begin
      word_peak = high_peak;
      word_lane = {1'b1, high_pick};
    end else begin
      word_peak = low_peak;
      word_lane = {1'b0, low_pick};
    end
  end

  // RUNNING TOTAL AND PEAK
  // Words of a tick arrive in channel order, so a strict compare keeps the
  // lowest channel on a tie. A new tick starts from a peak of zero on channel 0.
  logic        hold_busy;
  logic        parked;
  logic        later;
  logic        move;
  logic        direct;
  logic        fresh;
  logic [21:0] base_total;
  logic [17:0] base_peak;
  logic [3:0]  base_index;
  logic [21:0] next_total;
  logic [17:0] next_peak;
  logic [3:0]  next_index;

  always_comb begin
    hold_busy = hold_valid && !release_hold && !clear;
    parked = part_mask[3];
    later = write && part_mask != 4'd0 && part_tick != tick;
    move = !clear && part_mask != 4'd0 && (parked || later) && !hold_busy;
    direct = write && word == 2'd3 && !hold_busy && !parked && !later;
    fresh = clear || part_mask == 4'd0 || part_tick != tick || move;
    base_total = fresh ? 22'd0 : part_total;
    base_peak = fresh ? 18'd0 : part_peak;
    base_index = fresh ? 4'd0 : part_index;
    next_total = base_total + 22'(word_total);
    if (word_peak > base_peak) begin
      next_peak = word_peak;
      next_index = {word, word_lane};
    end else begin
      next_peak = base_peak;
      next_index = base_index;
    end
  end

  assign commit = direct || move;
  assign commit_tick = direct ? tick : part_tick;
  assign overrun = later && hold_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_data <= '0;
      part_mask <= '0;
      part_tick <= '0;
      part_total <= '0;
      part_peak <= '0;
      part_index <= '0;
      hold_valid <= 1'b0;
      hold_tick <= '0;
      hold_mask <= '0;
      hold_data <= '0;
      hold_total <= '0;
      hold_peak <= '0;
      hold_index <= '0;
    end else begin
      if (clear || move) begin
        part_mask <= '0;
      end
      if (clear || release_hold) begin
        hold_valid <= 1'b0;
      end

      // word 3 goes straight to the hold when it is free
      if (direct) begin
        hold_valid <= 1'b1;
        hold_tick <= tick;
        hold_mask <= {1'b1, fresh ? 3'd0 : part_mask[2:0]};
        hold_data <= {data, part_data[215:0]};
        hold_total <= next_total;
        hold_peak <= next_peak;
        hold_index <= next_index;
        part_mask <= '0;
      end

      // a parked tick, or one cut short by a later word, moves on
      if (move) begin
        hold_valid <= 1'b1;
        hold_tick <= part_tick;
        hold_mask <= part_mask;
        hold_data <= part_data;
        hold_total <= part_total;
        hold_peak <= part_peak;
        hold_index <= part_index;
      end

      if (write && !direct) begin
        for (int w = 0; w < 4; w++) begin
          if (word == 2'(w)) begin
            part_data[72*w +: 72] <= data;
          end
        end
        part_mask <= (fresh ? 4'd0 : part_mask) | 4'(1 << word);
        part_tick <= tick;
        part_total <= next_total;
        part_peak <= next_peak;
        part_index <= next_index;
      end
    end
  end

endmodule
