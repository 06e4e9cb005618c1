// Slow sums of one partition, gathered a tick at a time.
module s2_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         checks_on,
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
      hold_total <= '0;
      hold_peak <= '0;
      hold_index <= '0;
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
      end

      if (parking) begin
        park_total <= next_total;
        park_peak <= next_peak;
        park_index <= next_index;
        for (int w = 0; w < 4; w++) begin
          if (word == 2'(w)) begin
            park_valid[w] <= 1'b1;
          end
        end
      end
    end
  end

  // WORD STORAGE
  // The exact load conditions of the held and parked words pass the lead
  // subtract and the finder's finalize, which is too deep for a gate's
  // enable. Each gate therefore opens on a shallow condition that covers its
  // loads (a word arriving at its position, or a parked word that may move),
  // and the multiplexers inside still choose exactly what each slice takes.
  // Each gate is also open in reset, so that a reset that starts asserted
  // reaches its flops in simulation.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam int W = slice / 2;
    localparam int LOW = 36 * (slice % 2);

    logic        hold_clk;
    logic        park_clk;
    logic [35:0] hold_word;
    logic [35:0] park_word;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && word == 2'(W)) || park_valid[W]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    clock_gate u_park_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && word == 2'(W))),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_word <= '0;
      end else if (!clear) begin
        if (current && word == 2'(W)) begin
          hold_word <= data[LOW +: 36];
        end
        if (release_hold) begin
          if (early && word == 2'(W)) begin
            hold_word <= data[LOW +: 36];
          end else if (park_valid[W]) begin
            hold_word <= park_word;
          end
        end
      end
    end

    always_ff @(posedge park_clk or negedge rst_n) begin
      if (!rst_n) begin
        park_word <= '0;
      end else if (!clear && parking && word == 2'(W)) begin
        park_word <= data[LOW +: 36];
      end
    end

    assign hold_data[36*slice +: 36] = hold_word;

    // Both banks take a clock edge only with a word at their position, or for
    // the hold a parked word that may move, unless the scan enable or the
    // reset holds the gate open. The reset term is the sampled one: at the
    // edge that releases the reset, the gate is still open from the reset,
    // while disable iff already reads the reset as released.
    a_hold_clock : assert property (@(posedge hold_clk) disable iff (!rst_n || !checks_on)
      scan_en || !rst_n || (write && word == 2'(W)) || park_valid[W]);

    a_park_clock : assert property (@(posedge park_clk) disable iff (!rst_n || !checks_on)
      scan_en || !rst_n || (write && word == 2'(W)));
  end

endmodule
