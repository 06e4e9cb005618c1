// Slow sums of one partition, gathered a tick at a time.
module s2_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         release_hold,
  input  logic [7:0]   open_tick,
  input  logic         write,
  input  logic [1:0]   word,
  input  logic [7:0]   tick,
  input  logic [71:0]  data,
  output logic         complete,         // all four words of the open tick
  output logic         passed,           // nothing more will come for the open tick
  output logic [287:0] hold_data,
  output logic [21:0]  hold_total,
  output logic [17:0]  hold_peak,
  output logic [3:0]   hold_index,       // local channel of hold_peak
  output logic         ahead,            // word two ticks past the open tick
  output logic         far_ahead
);

  // EARLY WORDS
  // Words of the next tick park here while the open tick is held, with their
  // own running total and peak. At the release all of them move into the hold
  // at once, so a partition that runs ahead never falls further behind. With
  // 22 ns of lane skew and bubbles, all four words of the next tick were seen
  // to arrive before the release, so the park holds a whole tick.
  // A word two ticks ahead comes only with a release, because the finder
  // finalizes on it, and it starts a new park.
  logic [287:0] park_data;
  logic [3:0]   park_valid;
  logic [21:0]  park_total;
  logic [17:0]  park_peak;
  logic [3:0]   park_index;
  logic [3:0]   hold_mask;

  logic [7:0]   lead;
  logic         current;
  logic         early;
  logic         parked;
  logic         parking;

  always_comb begin
    lead = tick - open_tick;
    current = write && !clear && lead == 8'd0 && !hold_mask[3] && !release_hold;
    early = write && !clear && lead == 8'd1;
    ahead = write && !clear && lead == 8'd2;
    parked = park_valid != 4'd0;
    parking = release_hold ? ahead : early;
  end

  assign complete = hold_mask == 4'hF;
  assign passed = hold_mask[3] || parked || (write && !lead[7] && lead != 8'd0);
  assign far_ahead = write && !clear && !lead[7] && lead > 8'd1 && !parking;

  // WORD TOTAL AND PEAK
  // The five candidates (running peak, then channels in order) are compared
  // pairwise in one level, so the lowest channel wins a tie.
  logic [17:0] value [5];
  logic [19:0] word_total;
  logic        fresh;
  logic [21:0] next_total;
  logic [17:0] next_peak;
  logic [3:0]  next_index;

  always_comb begin
    logic [4:0] win;
    logic       above [5][5];
    logic [21:0] base_total;
    logic [3:0]  base_index;

    if (early) begin
      fresh = !parked;
      value[0] = fresh ? 18'd0 : park_peak;
      base_total = fresh ? 22'd0 : park_total;
      base_index = fresh ? 4'd0 : park_index;
    end else begin
      fresh = hold_mask == 4'd0 || ahead;
      value[0] = fresh ? 18'd0 : hold_peak;
      base_total = fresh ? 22'd0 : hold_total;
      base_index = fresh ? 4'd0 : hold_index;
    end
    for (int j = 0; j < 4; j++) begin
      value[j + 1] = data[18*j +: 18];
    end
    word_total = 20'(value[1]) + 20'(value[2]) + 20'(value[3]) + 20'(value[4]);
    next_total = base_total + 22'(word_total);

    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        above[a][b] = value[a] > value[b];
      end
    end
    for (int a = 0; a < 5; a++) begin
      win[a] = 1'b1;
      for (int b = 0; b < 5; b++) begin
        if (b < a && !above[a][b]) begin
          win[a] = 1'b0;
        end
        if (b > a && above[b][a]) begin
          win[a] = 1'b0;
        end
      end
    end

    next_peak = '0;
    next_index = '0;
    for (int a = 0; a < 5; a++) begin
      if (win[a]) begin
        next_peak = next_peak | value[a];
      end
    end
    if (win[0]) begin
      next_index = base_index;
    end
    for (int j = 0; j < 4; j++) begin
      if (win[j + 1]) begin
        next_index = next_index | {word, 2'(j)};
      end
    end
  end

  // HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_mask <= '0;
      hold_data <= '0;
      hold_total <= '0;
      hold_peak <= '0;
      hold_index <= '0;
      park_data <= '0;
      park_valid <= '0;
      park_total <= '0;
      park_peak <= '0;
      park_index <= '0;
    end else if (clear) begin
      hold_mask <= '0;
      park_valid <= '0;
    end else begin
      if (current) begin
        hold_mask <= hold_mask | 4'(1 << word);
        hold_total <= next_total;
        hold_peak <= next_peak;
        hold_index <= next_index;
        for (int w = 0; w < 4; w++) begin
          if (word == 2'(w)) begin
            hold_data[72*w +: 72] <= data;
          end
        end
      end

      // parked words and an early word at the release edge open the next tick
      if (release_hold) begin
        hold_mask <= park_valid | (early ? 4'(1 << word) : 4'd0);
        park_valid <= '0;
        if (early) begin
          hold_total <= next_total;
          hold_peak <= next_peak;
          hold_index <= next_index;
        end else begin
          hold_total <= park_total;
          hold_peak <= park_peak;
          hold_index <= park_index;
        end
        for (int w = 0; w < 4; w++) begin
          if (early && word == 2'(w)) begin
            hold_data[72*w +: 72] <= data;
          end else if (park_valid[w]) begin
            hold_data[72*w +: 72] <= park_data[72*w +: 72];
          end
        end
      end

      if (parking) begin
        park_total <= next_total;
        park_peak <= next_peak;
        park_index <= next_index;
        for (int w = 0; w < 4; w++) begin
          if (word == 2'(w)) begin
            park_data[72*w +: 72] <= data;
            park_valid[w] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
