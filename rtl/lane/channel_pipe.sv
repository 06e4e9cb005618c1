// Baseline tracking and hit finding for sample position SAMPLE of every word.
module channel_pipe #(
  parameter logic [1:0] SAMPLE = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [1:0]       word_index,
  input  logic             word_live,
  input  logic [11:0]      sample,
  input  logic [11:0]      word_tick,       // low bits of the tick
  input  logic [3:0][12:0] threshold,       // by word index
  input  logic [3:0]       enable,          // by word index
  input  logic [3:0]       baseline_shift,
  input  logic [11:0]      pulse_limit,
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
  logic [20:0] delta;
  logic [11:0] age;

  assign read_baseline    = baseline_context[word_index];
  assign integer_baseline = read_baseline[19:8];
  assign pair_sum = {2'b00, sample} + {2'b00, previous_context[word_index]} - {1'b0, integer_baseline, 1'b0};
  assign delta = {1'b0, sample, 8'h00} - {1'b0, read_baseline};

  // The pulse age never exceeds PULSE_LIMIT, so twelve tick bits are enough.
  assign age = word_tick - start_context[word_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_context <= '0;
    end else if (word_valid) begin
      previous_context[word_index] <= sample;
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
  logic [20:0] stage1_delta;
  logic [11:0] stage1_age;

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
      stage1_delta    <= '0;
      stage1_age      <= '0;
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
      stage1_delta    <= delta;
      stage1_age      <= age;
    end
  end

  assign baseline = stage1_baseline[19:8];

  // STAGE 1: BASELINE STEP AND COMPARES
  // A logical shift of the sign-extended difference is the arithmetic
  // shift, because the shift is at most 8.
  logic [28:0]        delta_extended;
  logic [28:0]        step;
  logic [19:0]        tracked;
  logic signed [14:0] sum_extended;
  logic signed [14:0] threshold_extended;
  logic signed [14:0] peak_extended;
  logic               above;
  logic               higher;
  logic               limit_reached;
  logic               window_done;

  assign delta_extended = {{8{stage1_delta[20]}}, stage1_delta};
  assign step = delta_extended >> baseline_shift;
  assign tracked = 20'(stage1_baseline + step);
  assign sum_extended = {stage1_sum[13], stage1_sum};
  assign threshold_extended = {2'b00, threshold[stage1_index]};
  assign peak_extended = {2'b00, stage1_peak};
  assign above = sum_extended > threshold_extended;
  assign higher = sum_extended > peak_extended;
  assign limit_reached = stage1_age >= pulse_limit;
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

    if (!stage1_seeded) begin
      next_pulse      = 1'b0;
      update_baseline = 1'b1;
      next_baseline   = {stage1_sample, 8'h00};
    end else if (!stage1_live) begin
      next_pulse      = 1'b0;
      update_baseline = 1'b1;
    end else if (!stage1_pulse) begin
      if (enable[stage1_index] && above) begin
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
        if (limit_reached) begin
          next_pulse      = 1'b0;
          update_baseline = 1'b1;
          next_baseline   = {stage1_sample, 8'h00};
        end else if (!above) begin
          next_pulse = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_context <= '0;
      peak_context     <= '0;
      start_context    <= '0;
      seeded_context   <= '0;
      pulse_context    <= '0;
      emitted_context  <= '0;
    end else if (stage1_valid) begin
      seeded_context[stage1_index]  <= 1'b1;
      pulse_context[stage1_index]   <= next_pulse;
      emitted_context[stage1_index] <= next_emitted;
      peak_context[stage1_index]    <= next_peak;
      if (!stage1_pulse) begin
        start_context[stage1_index] <= stage1_tick;
      end
      if (update_baseline) begin
        baseline_context[stage1_index] <= next_baseline;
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
