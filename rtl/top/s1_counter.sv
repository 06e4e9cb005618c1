// Counts distinct channels hit within the S1 window and emits an S1 record when the count reaches N_S1.
module s1_counter (
  input  logic        clk,
  input  logic        rst_n,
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

  localparam logic [4:0] AGE_OUT = 5'd16;  // at or beyond every window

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
  // Ages are kept relative to the tick of the previous hit, so the step is clipped at the age limit.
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
      step = AGE_OUT;
    end else if (step_full[31]) begin
      step = 5'd0;
    end else begin
      step = step_full[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tick <= '0;
      last_seen <= 1'b0;
      a_valid   <= 1'b0;
      a_tick    <= '0;
      a_channel <= '0;
      a_step    <= '0;
    end else begin
      a_valid <= hit_valid;
      if (hit_valid) begin
        last_tick <= hit_record[63:32];
        last_seen <= 1'b1;
        a_tick    <= hit_record[63:32];
        a_channel <= hit_record[31:26];
        a_step    <= step;
      end
    end
  end

  // STAGE B: CHANNEL AGES
  logic [4:0] age [64];
  logic [4:0] aged [64];
  logic       b_valid;
  logic [31:0] b_tick;
  logic       b_was_in;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      logic [5:0] sum;
      sum     = {1'b0, age[c]} + {1'b0, a_step};
      aged[c] = (sum >= 6'(AGE_OUT)) ? AGE_OUT : sum[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age      <= '{default: AGE_OUT};
      b_valid  <= 1'b0;
      b_tick   <= '0;
      b_was_in <= 1'b0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        for (int c = 0; c < 64; c++) begin
          age[c] <= (6'(c) == a_channel) ? 5'd0 : aged[c];
        end
        b_tick   <= a_tick;
        b_was_in <= aged[a_channel] < window;
      end
    end
  end

  // STAGE C: GROUP COUNTS AND AGES PRESENT
  logic [4:0]  group_count [4];
  logic [15:0] present;
  logic        c_valid;
  logic [31:0] c_tick;
  logic        c_was_in;
  logic [4:0]  c_group_count [4];
  logic [15:0] c_present;

  always_comb begin
    present = '0;
    for (int g = 0; g < 4; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_count[g] = group_count[g] + {4'd0, age[16*g+i] < window};
      end
    end
    for (int c = 0; c < 64; c++) begin
      if (age[c] != AGE_OUT) begin
        present[age[c][3:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid       <= 1'b0;
      c_tick        <= '0;
      c_was_in      <= 1'b0;
      c_group_count <= '{default: '0};
      c_present     <= '0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        c_tick        <= b_tick;
        c_was_in      <= b_was_in;
        c_group_count <= group_count;
        c_present     <= present;
      end
    end
  end

  // STAGE D: EMIT
  logic [6:0] total;
  logic [3:0] spread;

  always_comb begin
    total = 7'(c_group_count[0]) + 7'(c_group_count[1]) + 7'(c_group_count[2]) + 7'(c_group_count[3]);
    spread = '0;
    for (int a = 0; a < 16; a++) begin
      if (c_present[a] && 5'(a) < window) begin
        spread = 4'(a);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_record <= '0;
    end else begin
      s1_valid <= c_valid && !c_was_in && total == count_limit;
      if (c_valid) begin
        s1_record <= {3'b000, c_tick, count_limit, spread, 18'd0};
      end
    end
  end

  // WATERMARK
  // The oldest hit still in the pipeline bounds every S1 to come. Ticks are in order, so that is the
  // last valid stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_time <= '0;
    end else if (c_valid) begin
      s1_time <= c_tick;
    end else if (b_valid) begin
      s1_time <= b_tick;
    end else if (a_valid) begin
      s1_time <= a_tick;
    end else begin
      s1_time <= hit_watermark;
    end
  end

  // CHECKS
  logic checks_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_enabled <= 1'b0;
    end else begin
      checks_enabled <= 1'b1;
    end
  end

  hit_order_check : assert property (@(posedge clk) disable iff (!checks_enabled)
    hit_valid && last_seen |-> !earlier(hit_record[63:32], last_tick));

endmodule
