// S2 finder: tick-aligned slow sums, S2 pulse search and light position.
module s2_finder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         checks_on,
  input  logic [3:0]   sum_valid,
  input  logic [7:0]   sum_word,
  input  logic [31:0]  sum_tick,
  input  logic [287:0] sum_data,
  input  logic [127:0] hit_time,
  input  logic [3:0]   used,
  input  logic [23:0]  s2_threshold,
  output logic         s2_valid,
  output logic [31:0]  s2_tick,
  output logic [3:0]   s2_x,
  output logic [3:0]   s2_y
);

  // BOUNDARY REGISTERS
  logic [3:0]   in_valid;
  logic [7:0]   in_word;
  logic [31:0]  in_tick;
  logic [287:0] in_data;
  logic [127:0] in_time;
  logic [3:0]   in_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_word <= '0;
      in_tick <= '0;
      in_data <= '0;
      in_time <= '0;
      in_used <= '0;
    end else begin
      in_valid <= sum_valid;
      in_word <= sum_word;
      in_tick <= sum_tick;
      in_data <= sum_data;
      in_time <= hit_time;
      in_used <= used;
    end
  end

  // OPEN TICK
  // A partition that falls more than a tick behind (a stopped lane before it
  // leaves the live state) must not hold up the others. The first word two ticks
  // past the open tick finalizes it, and the lagging partition gives zeros.
  // Finalize is held off for the cycle after a finalize, because the next tick
  // can already be complete when a lagging partition leaves.
  logic [31:0] open_tick;
  logic        open_valid;
  logic [3:0]  progress_valid;          // partition has sent sums since it was used
  logic [3:0]  live_word;
  logic        starting;
  logic [1:0]  first;
  logic [7:0]  start_delta;
  logic [31:0] start_time;
  logic [31:0] start_tick;
  logic [7:0]  reference;
  logic [3:0]  waiting;
  logic [3:0]  passed;
  logic [3:0]  ahead;
  logic [3:0]  complete;
  logic        closing;
  logic        finalize;
  logic        finalize_last;

  always_comb begin
    live_word = in_valid & in_used;
    first = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (live_word[p]) begin
        first = 2'(p);
      end
    end
    starting = !open_valid && live_word != 4'd0;

    start_time = in_time[32*first +: 32];
    start_delta = in_tick[8*first +: 8] - start_time[7:0];
    start_tick = start_time + {{24{start_delta[7]}}, start_delta};
    reference = open_valid ? open_tick[7:0] : in_tick[8*first +: 8];

    waiting = in_used & progress_valid;
    closing = open_valid && waiting == 4'd0;
    finalize = open_valid && !closing && !finalize_last && ((passed | ~waiting) == 4'hF || ahead != 4'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_tick <= '0;
      progress_valid <= '0;
      finalize_last <= 1'b0;
    end else begin
      if (starting) begin
        open_valid <= 1'b1;
        open_tick <= start_tick;
      end
      if (closing) begin
        open_valid <= 1'b0;
      end
      if (finalize) begin
        open_tick <= open_tick + 32'd1;
      end
      progress_valid <= in_used & (progress_valid | in_valid);
      finalize_last <= finalize;
    end
  end

  // PARTITION ASSEMBLY
  logic [287:0] hold_data [4];
  logic [21:0]  hold_total [4];
  logic [17:0]  hold_peak [4];
  logic [3:0]   hold_index [4];
  logic [3:0]   far_ahead;
  logic [3:0]   counted;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    s2_assembly u_assembly (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .checks_on    (checks_on),
      .clear        (!in_used[p] || (!open_valid && !starting)),
      .release_hold (finalize),
      .open_tick    (reference),
      .write        (live_word[p]),
      .word         (in_word[2*p +: 2]),
      .tick         (in_tick[8*p +: 8]),
      .data         (in_data[72*p +: 72]),
      .complete     (complete[p]),
      .passed       (passed[p]),
      .ahead        (ahead[p]),
      .hold_data    (hold_data[p]),
      .hold_total   (hold_total[p]),
      .hold_peak    (hold_peak[p]),
      .hold_index   (hold_index[p]),
      .far_ahead    (far_ahead[p])
    );
  end

  assign counted = complete & in_used;

  // LARGEST TILE
  // All six partition pairs are compared at once. A partition wins when it is
  // above every lower partition and not below any higher one.
  logic [17:0] part_peak [4];
  logic        beats [4][4];
  logic [3:0]  winner;
  logic [7:0]  column_hot;
  logic [7:0]  row_hot;
  logic [2:0]  peak_x;
  logic [2:0]  peak_y;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_peak[p] = counted[p] ? hold_peak[p] : 18'd0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        beats[p][q] = part_peak[p] > part_peak[q];
      end
    end
    for (int p = 0; p < 4; p++) begin
      winner[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if ((q < p && !beats[p][q]) || (q > p && beats[q][p])) begin
          winner[p] = 1'b0;
        end
      end
    end

    column_hot = '0;
    row_hot = '0;
    peak_x = '0;
    peak_y = '0;
    for (int p = 0; p < 4; p++) begin
      logic [3:0] index;
      index = counted[p] ? hold_index[p] : 4'd0;
      if (winner[p]) begin
        column_hot = column_hot | (8'd1 << index[2:0]);
        row_hot[2*p + 32'(index[3])] = 1'b1;
        peak_x = peak_x | index[2:0];
        peak_y = peak_y | {2'(p), index[3]};
      end
    end
  end

  // NEIGHBOUR FETCH
  // The 3x3 tiles are taken in the finalize cycle itself, because parked words
  // of the next tick enter the holds at the same edge.
  logic [17:0] near_next [3][3];
  logic [17:0] near [3][3];
  logic        near_valid;
  logic [23:0] near_total;
  logic [2:0]  near_x;
  logic [2:0]  near_y;

  always_comb begin
    logic [7:0]   row_select [3];
    logic [7:0]   column_select [3];
    logic [143:0] line [3];

    row_select[0] = row_hot >> 1;
    row_select[1] = row_hot;
    row_select[2] = row_hot << 1;
    column_select[0] = column_hot >> 1;
    column_select[1] = column_hot;
    column_select[2] = column_hot << 1;

    for (int dy = 0; dy < 3; dy++) begin
      line[dy] = '0;
      for (int r = 0; r < 8; r++) begin
        if (row_select[dy][r] && counted[r / 2]) begin
          line[dy] = line[dy] | hold_data[r / 2][144*(r % 2) +: 144];
        end
      end
      for (int dx = 0; dx < 3; dx++) begin
        near_next[dy][dx] = '0;
        for (int c = 0; c < 8; c++) begin
          if (column_select[dx][c]) begin
            near_next[dy][dx] = near_next[dy][dx] | line[dy][18*c +: 18];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_total <= '0;
      near_x <= '0;
      near_y <= '0;
      for (int dy = 0; dy < 3; dy++) begin
        for (int dx = 0; dx < 3; dx++) begin
          near[dy][dx] <= '0;
        end
      end
    end else begin
      near_valid <= finalize;
      near_total <= 24'(counted[0] ? hold_total[0] : 22'd0)
                  + 24'(counted[1] ? hold_total[1] : 22'd0)
                  + 24'(counted[2] ? hold_total[2] : 22'd0)
                  + 24'(counted[3] ? hold_total[3] : 22'd0);
      near_x <= peak_x;
      near_y <= peak_y;
      near <= near_next;
    end
  end

  // S2 PULSE
  // The open tick is already one past the tick in the near stage, so the
  // best tick is kept that way and corrected at the output.
  logic        in_pulse;
  logic        take_best;
  logic        pulse_end;
  logic [23:0] best_total;
  logic [31:0] best_tick;               // one past the S2 tick

  assign take_best = near_valid && near_total > s2_threshold && (!in_pulse || near_total > best_total);
  assign pulse_end = near_valid && !(near_total > s2_threshold) && in_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pulse <= 1'b0;
      best_total <= '0;
      best_tick <= '0;
    end else begin
      if (near_valid) begin
        in_pulse <= near_total > s2_threshold;
      end
      if (take_best) begin
        best_total <= near_total;
        best_tick <= open_tick;
      end
    end
  end

  // MOMENTS
  // MX is kept as x * M0 + (right column - left column), and MY likewise.
  logic [19:0] column_sum [3];
  logic [19:0] row_top;
  logic [19:0] row_bottom;
  logic        moment_take;
  logic        moment_end;
  logic [2:0]  moment_x;
  logic [2:0]  moment_y;
  logic [21:0] moment_zero;
  logic [20:0] moment_dx;               // signed
  logic [20:0] moment_dy;               // signed

  always_comb begin
    for (int dx = 0; dx < 3; dx++) begin
      column_sum[dx] = 20'(near[0][dx]) + 20'(near[1][dx]) + 20'(near[2][dx]);
    end
    row_top = 20'(near[0][0]) + 20'(near[0][1]) + 20'(near[0][2]);
    row_bottom = 20'(near[2][0]) + 20'(near[2][1]) + 20'(near[2][2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_take <= 1'b0;
      moment_end <= 1'b0;
    end else begin
      moment_take <= take_best;
      moment_end <= pulse_end;
    end
  end

  // The moments are read only under moment_take, which follows a take_best
  // that needs near_valid, so they load only with near_valid.
  logic moment_zero_clk;
  logic moment_delta_clk;

  clock_gate u_moment_zero_gate (
    .clk         (clk),
    .enable      (!rst_n || (near_valid)),
    .test_enable (scan_en),
    .gated_clk   (moment_zero_clk)
  );

  clock_gate u_moment_delta_gate (
    .clk         (clk),
    .enable      (!rst_n || (near_valid)),
    .test_enable (scan_en),
    .gated_clk   (moment_delta_clk)
  );

  always_ff @(posedge moment_zero_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_x <= '0;
      moment_y <= '0;
      moment_zero <= '0;
    end else begin
      moment_x <= near_x;
      moment_y <= near_y;
      moment_zero <= 22'(column_sum[0]) + 22'(column_sum[1]) + 22'(column_sum[2]);
    end
  end

  always_ff @(posedge moment_delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_dx <= '0;
      moment_dy <= '0;
    end else begin
      moment_dx <= 21'(column_sum[2]) - 21'(column_sum[0]);
      moment_dy <= 21'(row_bottom) - 21'(row_top);
    end
  end

  // POSITION
  // X = floor((4 * MX + M0) / (2 * M0)) = 2x + floor((M0 + 4 * dx) / (2 * M0)).
  // Since |dx| <= M0, the last term is -2 to 2 and is found by comparing
  // 4 * dx with -3, -1, 1 and 3 times M0, which replaces a divider.
  function automatic logic [3:0] place(input logic [2:0] centre, input logic [21:0] zero, input logic [20:0] delta);
    logic signed [25:0] four_delta;
    logic signed [25:0] one_zero;
    logic signed [25:0] three_zero;
    logic [2:0]         steps;
    four_delta = 26'(signed'(delta)) <<< 2;
    one_zero = 26'(zero);
    three_zero = 26'(zero) + (26'(zero) << 1);
    steps = 3'(four_delta >= three_zero) + 3'(four_delta >= one_zero)
          + 3'(four_delta >= -one_zero) + 3'(four_delta >= -three_zero);
    return 4'({centre, 1'b0}) + 4'(steps) - 4'd2;
  endfunction

  logic [3:0] best_x;
  logic [3:0] best_y;
  logic       best_position_clk;

  clock_gate u_best_position_gate (
    .clk         (clk),
    .enable      (!rst_n || (moment_take)),
    .test_enable (scan_en),
    .gated_clk   (best_position_clk)
  );

  always_ff @(posedge best_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_x <= '0;
      best_y <= '0;
    end else begin
      best_x <= place(moment_x, moment_zero, moment_dx);
      best_y <= place(moment_y, moment_zero, moment_dy);
    end
  end

  // S2 OUTPUT
  // Finalize never comes in two cycles running (finalize_last), so the
  // best tick's position is settled when the end of its pulse gets here.
  logic s2_output_clk;

  clock_gate u_s2_output_gate (
    .clk         (clk),
    .enable      (!rst_n || (moment_end)),
    .test_enable (scan_en),
    .gated_clk   (s2_output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= moment_end;
    end
  end

  always_ff @(posedge s2_output_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_tick <= '0;
      s2_x <= '0;
      s2_y <= '0;
    end else begin
      s2_tick <= best_tick - 32'd1;
      s2_x <= best_x;
      s2_y <= best_y;
    end
  end

  // ASSERTIONS
  word_never_far_ahead : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    far_ahead == 4'd0);

  weight_never_zero : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(moment_take && moment_zero == 22'd0));

endmodule
