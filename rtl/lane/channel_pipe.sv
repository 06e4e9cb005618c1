// Baseline tracking and hit finding for sample position SAMPLE of every word.
module channel_pipe #(
  parameter logic [1:0] SAMPLE = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,           // lane reset in effect
  input  logic             scan_en,
  input  logic             word_valid,
  input  logic [1:0]       word_index,
  input  logic             word_live,
  input  logic [11:0]      sample,
  input  logic [11:0]      word_tick,       // low bits of the tick
  input  logic [3:0][12:0] threshold_next,  // by word index, as stage 1 will see it
  input  logic [3:0]       enable,          // by word index
  input  logic [3:0]       baseline_shift,
  input  logic [11:0]      pulse_limit_next,
  output logic [11:0]      baseline,        // integer baseline used one cycle earlier
  output logic             record_valid,
  output logic             record_late,
  output logic [28:0]      record_data      // {channel, peak, baseline}
);

  // CONTEXT
  logic [3:0][19:0] baseline_context;
  logic [3:0][11:0] previous_context;
  logic [3:0][12:0] peak_context;
  logic [3:0][11:0] start_context;         // low bits of the hit tick
  logic [3:0]       seeded_context;
  logic [3:0]       pulse_context;
  logic [3:0]       emitted_context;

  // STAGE 0: CONTEXT READ
  logic [19:0] read_baseline;
  logic [11:0] integer_baseline;
  logic [13:0] pair_sum;
  logic [11:0] age;

  assign read_baseline    = baseline_context[word_index];
  assign integer_baseline = read_baseline[19:8];
  assign pair_sum = {2'b00, sample} + {2'b00, previous_context[word_index]} - {1'b0, integer_baseline, 1'b0};

  // The pulse age never exceeds PULSE_LIMIT, so twelve tick bits are enough.
  assign age = word_tick - start_context[word_index];

  // The threshold and limit compares are made here against the settings of
  // the next cycle, so that the baseline write enable in stage 1 is shallow.
  logic signed [14:0] pair_extended;
  logic signed [14:0] threshold_extended;
  logic               above;
  logic               limit_reached;

  assign pair_extended = {pair_sum[13], pair_sum};
  assign threshold_extended = {2'b00, threshold_next[word_index]};
  assign above = pair_extended > threshold_extended;
  assign limit_reached = age >= pulse_limit_next;

  // Previous samples
  // Each gate is also open in reset, so that the power-up reset reaches its
  // flops in simulation, where the reset pins start low with no falling edge.
  logic [3:0] previous_clk;

  for (genvar entry = 0; entry < 4; entry++) begin : g_previous
    clock_gate u_previous_gate (
      .clk         (clk),
      .enable      (!rst_n || (word_valid && word_index == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (previous_clk[entry])
    );

    always_ff @(posedge previous_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        previous_context[entry] <= '0;
      end else begin
        previous_context[entry] <= sample;
      end
    end
  end

  logic        stage1_valid;
  logic [1:0]  stage1_index;
  logic        stage1_live;
  logic [11:0] stage1_sample;
  logic [11:0] stage1_tick;
  logic [19:0] stage1_baseline;
  logic [12:0] stage1_peak;
  logic        stage1_seeded;
  logic        stage1_pulse;
  logic        stage1_emitted;
  logic [13:0] stage1_sum;
  logic [11:0] stage1_age;
  logic        stage1_above;
  logic        stage1_limit;
  logic        stage1_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_index    <= '0;
      stage1_live     <= 1'b0;
      stage1_sample   <= '0;
      stage1_tick     <= '0;
      stage1_baseline <= '0;
      stage1_peak     <= '0;
      stage1_seeded   <= 1'b0;
      stage1_pulse    <= 1'b0;
      stage1_emitted  <= 1'b0;
      stage1_sum      <= '0;
      stage1_age      <= '0;
      stage1_above    <= 1'b0;
      stage1_limit    <= 1'b0;
      stage1_forward  <= 1'b0;
    end else begin
      stage1_valid    <= word_valid;
      stage1_index    <= word_index;
      stage1_live     <= word_live;
      stage1_sample   <= sample;
      stage1_tick     <= word_tick;
      stage1_baseline <= read_baseline;
      stage1_peak     <= peak_context[word_index];
      stage1_seeded   <= seeded_context[word_index];
      stage1_pulse    <= pulse_context[word_index];
      stage1_emitted  <= emitted_context[word_index];
      stage1_sum      <= pair_sum;
      stage1_age      <= age;
      stage1_above    <= above;
      stage1_limit    <= limit_reached;
      stage1_forward  <= word_valid && stage1_valid && word_index == stage1_index;
    end
  end

  assign baseline = stage1_baseline[19:8];

  // STAGE 1: BASELINE STEP AND PEAK COMPARE
  // Two word 0s in a row (a frame error, neither word live) reach stage 1 in
  // consecutive cycles, and the second read its context before the first
  // wrote it, so it steps from the baseline just written. A logical shift of
  // the sign-extended difference is the arithmetic shift, because the shift
  // is at most 8.
  logic [19:0]        step_baseline;
  logic [20:0]        delta;
  logic [28:0]        delta_extended;
  logic [28:0]        step;
  logic [19:0]        tracked;
  logic signed [14:0] sum_extended;
  logic signed [14:0] peak_extended;
  logic               higher;
  logic               window_done;

  assign step_baseline = stage1_forward ? baseline_context[stage1_index] : stage1_baseline;
  assign delta = {1'b0, stage1_sample, 8'h00} - {1'b0, step_baseline};
  assign delta_extended = {{8{delta[20]}}, delta};
  assign step = delta_extended >> baseline_shift;
  assign tracked = 20'(step_baseline + step);
  assign sum_extended = {stage1_sum[13], stage1_sum};
  assign peak_extended = {2'b00, stage1_peak};
  assign higher = sum_extended > peak_extended;
  assign window_done = |stage1_age[11:2];

  // STAGE 1: CHANNEL STATE UPDATE
  // The hit sample already belongs to the pulse, so its baseline is frozen.
  // A pulse that reaches PULSE_LIMIT reseeds even when it would have ended
  // on the threshold at the same sample.
  logic        next_pulse;
  logic        next_emitted;
  logic [12:0] next_peak;
  logic        update_baseline;
  logic [19:0] next_baseline;
  logic        emit;

  always_comb begin
    next_pulse      = stage1_pulse;
    next_emitted    = stage1_emitted;
    next_peak       = stage1_peak;
    update_baseline = 1'b0;
    next_baseline   = tracked;
    emit            = 1'b0;

    if (!stage1_seeded && !stage1_forward) begin
      next_pulse      = 1'b0;
      update_baseline = 1'b1;
      next_baseline   = {stage1_sample, 8'h00};
    end else if (!stage1_live) begin
      next_pulse      = 1'b0;
      update_baseline = 1'b1;
    end else if (!stage1_pulse) begin
      if (enable[stage1_index] && stage1_above) begin
        next_pulse   = 1'b1;
        next_emitted = 1'b0;
        next_peak    = stage1_sum[12:0];
      end else begin
        update_baseline = 1'b1;
      end
    end else begin
      if (!stage1_emitted) begin
        if (window_done) begin
          emit         = 1'b1;
          next_emitted = 1'b1;
        end else if (higher) begin
          next_peak = stage1_sum[12:0];
        end
      end
      if (window_done) begin
        if (stage1_limit) begin
          next_pulse      = 1'b0;
          update_baseline = 1'b1;
          next_baseline   = {stage1_sample, 8'h00};
        end else if (!stage1_above) begin
          next_pulse = 1'b0;
        end
      end
    end
  end

  // CONTEXT WRITE
  logic [3:0] state_clk;
  logic [3:0] start_clk;
  logic [3:0] baseline_clk;

  for (genvar entry = 0; entry < 4; entry++) begin : g_context
    logic entry_write;

    assign entry_write = stage1_valid && stage1_index == 2'(entry);

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (!rst_n || entry_write),
      .test_enable (scan_en),
      .gated_clk   (state_clk[entry])
    );

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (!rst_n || (entry_write && !stage1_pulse)),
      .test_enable (scan_en),
      .gated_clk   (start_clk[entry])
    );

    clock_gate u_baseline_gate (
      .clk         (clk),
      .enable      (!rst_n || (entry_write && update_baseline)),
      .test_enable (scan_en),
      .gated_clk   (baseline_clk[entry])
    );

    always_ff @(posedge state_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        peak_context[entry]    <= '0;
        pulse_context[entry]   <= 1'b0;
        emitted_context[entry] <= 1'b0;
      end else begin
        peak_context[entry]    <= next_peak;
        pulse_context[entry]   <= next_pulse;
        emitted_context[entry] <= next_emitted;
      end
    end

    // A lane reset clears the seeded flags, so that the first sample after it
    // seeds the baseline again.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seeded_context[entry] <= 1'b0;
      end else if (flush) begin
        seeded_context[entry] <= 1'b0;
      end else if (entry_write) begin
        seeded_context[entry] <= 1'b1;
      end
    end

    always_ff @(posedge start_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        start_context[entry] <= '0;
      end else begin
        start_context[entry] <= stage1_tick;
      end
    end

    always_ff @(posedge baseline_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        baseline_context[entry] <= '0;
      end else begin
        baseline_context[entry] <= next_baseline;
      end
    end
  end

  // RECORD OUTPUT
  // A record emitted more than four ticks after its hit can only follow a
  // frame error. It is marked late, and the hit FIFO drops it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_late  <= 1'b0;
      record_data  <= '0;
    end else begin
      record_valid <= stage1_valid && emit;
      record_late  <= stage1_age != 12'd4;
      record_data  <= {stage1_index, SAMPLE, stage1_peak, stage1_baseline[19:8]};
    end
  end

endmodule
