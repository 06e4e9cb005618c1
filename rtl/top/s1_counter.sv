// Counts distinct channels hit within the S1 window and emits an S1 record when the count reaches N_S1.
module s1_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        checks_on,
  input  logic        hit_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] hit_record,    // tick and channel are used
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hit_watermark,
  input  logic [4:0]  window_setting,  // W, 2 to 16
  input  logic [6:0]  count_setting,   // N_S1, 1 to 64
  output logic        s1_valid,
  output logic [63:0] s1_record,
  output logic [31:0] s1_time
);

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return (difference != 32'd0) && !difference[31];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // SETTINGS
  // Local copies, because the register bank sits far from this unit.
  logic [4:0] window;
  logic [6:0] count_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= 5'd4;
      count_limit <= 7'd3;
    end else begin
      window      <= window_setting;
      count_limit <= count_setting;
    end
  end

  // STAGE A: TICK STEP
  // Ages are kept relative to the tick of the previous hit. A step of 16 or more empties the window,
  // so the step is clipped to 16.
  logic [31:0] last_tick;
  logic        last_seen;
  logic [31:0] step_full;
  logic [4:0]  step;
  logic        a_valid;
  logic [31:0] a_tick;
  logic [5:0]  a_channel;
  logic [4:0]  a_step;

  assign step_full = hit_record[63:32] - last_tick;

  always_comb begin
    if (!last_seen || (!step_full[31] && step_full >= 32'd16)) begin
      step = 5'd16;
    end else if (step_full[31]) begin
      step = 5'd0;
    end else begin
      step = step_full[4:0];
    end
  end

  logic last_tick_clk;
  logic stage_a_clk;

  clock_gate u_last_tick_gate (
    .clk         (clk),
    .enable      (!rst_n || (hit_valid)),
    .test_enable (scan_en),
    .gated_clk   (last_tick_clk)
  );

  clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (!rst_n || (hit_valid)),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= hit_valid;
    end
  end

  always_ff @(posedge last_tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tick <= '0;
      last_seen <= 1'b0;
    end else begin
      last_tick <= hit_record[63:32];
      last_seen <= 1'b1;
    end
  end

  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_tick    <= '0;
      a_channel <= '0;
      a_step    <= '0;
    end else begin
      a_tick    <= hit_record[63:32];
      a_channel <= hit_record[31:26];
      a_step    <= step;
    end
  end

  // STAGE B: CHANNEL AGES AND HIT TICKS
  // Each channel keeps the age of its last hit while it is under 16 ticks. A channel is in the window
  // when its age at the new tick is under W. recent[a] is set when any hit came a ticks before the
  // last hit, including earlier hits of a channel that hit again.
  logic [63:0] channel_valid;
  // verilator lint_off MULTIDRIVEN
  logic [3:0]  channel_age [64];  // a gated clock for every 16 channels
  // verilator lint_on MULTIDRIVEN
  logic [15:0] recent;
  logic [63:0] in_window;
  logic [63:0] keep;
  logic [3:0]  aged [64];
  logic [15:0] recent_next;
  logic        b_valid;
  logic [31:0] b_tick;
  logic        b_was_in;
  logic [63:0] b_inside;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      logic [4:0] sum;
      sum       = {1'b0, channel_age[c]} + a_step;
      aged[c]   = sum[3:0];
      keep[c]   = channel_valid[c] & ~sum[4];
      in_window[c] = channel_valid[c] & (sum < window);
    end
    recent_next = (a_step[4] ? 16'd0 : recent << a_step[3:0]) | 16'd1;
  end

  // gates on a_valid, at most 64 flops each
  logic       channel_valid_clk;
  logic [3:0] channel_age_clk;
  logic       b_inside_clk;
  logic       stage_b_clk;

  clock_gate u_channel_valid_gate (
    .clk         (clk),
    .enable      (!rst_n || (a_valid)),
    .test_enable (scan_en),
    .gated_clk   (channel_valid_clk)
  );

  for (genvar g = 0; g < 4; g++) begin : g_channel_age_gate
    clock_gate u_channel_age_gate (
      .clk         (clk),
      .enable      (!rst_n || (a_valid)),
      .test_enable (scan_en),
      .gated_clk   (channel_age_clk[g])
    );
  end

  clock_gate u_b_inside_gate (
    .clk         (clk),
    .enable      (!rst_n || (a_valid)),
    .test_enable (scan_en),
    .gated_clk   (b_inside_clk)
  );

  clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (!rst_n || (a_valid)),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge channel_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        channel_valid[c] <= keep[c] | (6'(c) == a_channel);
      end
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_channel_age
    always_ff @(posedge channel_age_clk[c / 16] or negedge rst_n) begin
      if (!rst_n) begin
        channel_age[c] <= '0;
      end else begin
        channel_age[c] <= (6'(c) == a_channel) ? 4'd0 : aged[c];
      end
    end
  end

  always_ff @(posedge b_inside_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_inside <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        b_inside[c] <= in_window[c] | (6'(c) == a_channel);
      end
    end
  end

  always_ff @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent   <= '0;
      b_tick   <= '0;
      b_was_in <= 1'b0;
    end else begin
      recent   <= recent_next;
      b_tick   <= a_tick;
      b_was_in <= in_window[a_channel];
    end
  end

  // STAGE C: COUNT AND EMIT
  logic [6:0]  total;
  logic [3:0]  spread;
  logic [42:0] s1_fields;  // record bits 60:18, the others are zero

  always_comb begin
    total = '0;
    for (int c = 0; c < 64; c++) begin
      total = total + {6'd0, b_inside[c]};
    end
    spread = '0;
    for (int a = 0; a < 16; a++) begin
      if (recent[a] && 5'(a) < window) begin
        spread = 4'(a);
      end
    end
  end

  logic s1_fields_clk;

  clock_gate u_s1_fields_gate (
    .clk         (clk),
    .enable      (!rst_n || (b_valid)),
    .test_enable (scan_en),
    .gated_clk   (s1_fields_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= b_valid && !b_was_in && total == count_limit;
    end
  end

  always_ff @(posedge s1_fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_fields <= '0;
    end else begin
      s1_fields <= {b_tick, count_limit, spread};
    end
  end

  assign s1_record = {3'b000, s1_fields, 18'd0};

  // WATERMARK
  // The oldest hit still in the pipeline bounds every S1 to come. Ticks are in order, so that is the
  // last valid stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_time <= '0;
    end else if (b_valid) begin
      s1_time <= b_tick;
    end else if (a_valid) begin
      s1_time <= a_tick;
    end else begin
      s1_time <= hit_watermark;
    end
  end

  // CHECKS
  hit_order_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    hit_valid && last_seen |-> !earlier(hit_record[63:32], last_tick));

endmodule
