// S2 finder: tick-aligned slow sums, S2 pulse search and light position.
module s2_finder (
  input  logic         clk,
  input  logic         rst_n,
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

  // OPEN TICK AND PARTITION PROGRESS
  logic [31:0] open_tick;
  logic        open_valid;
  logic [3:0]  progress_valid;
  logic [7:0]  progress_tick [4];
  logic [3:0]  progress_last;           // last word seen was word 3

  // WORD ACCEPTANCE
  // A partition may be one tick ahead of the open tick. A word two ticks ahead
  // has no room, so it is dropped and word_never_early fires.
  logic [3:0]  live_word;
  logic [7:0]  offset [4];
  logic [3:0]  accept;
  logic [3:0]  early;
  logic        starting;
  logic [1:0]  first;
  logic [7:0]  start_delta;
  logic [31:0] start_time;
  logic [31:0] start_tick;
  logic [3:0]  waiting;
  logic [3:0]  passed;
  logic        closing;
  logic        finalize;

  always_comb begin
    live_word = in_valid & in_used;
    first = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (live_word[p]) begin
        first = 2'(p);
      end
    end
    starting = !open_valid && (live_word != 4'd0);

    start_time = in_time[32*first +: 32];
    start_delta = in_tick[8*first +: 8] - start_time[7:0];
    start_tick = start_time + {{24{start_delta[7]}}, start_delta};

    for (int p = 0; p < 4; p++) begin
      waiting[p] = in_used[p] && progress_valid[p];
    end
    closing = open_valid && (waiting == 4'd0);

    for (int p = 0; p < 4; p++) begin
      offset[p] = in_tick[8*p +: 8] - open_tick[7:0];
      if (open_valid) begin
        accept[p] = live_word[p] && offset[p] <= 8'd1 && !closing;
        early[p] = live_word[p] && offset[p] == 8'd2;
      end else begin
        accept[p] = starting && (first == 2'(p));
        early[p] = 1'b0;
      end
    end
  end

  // FINALIZE
  // A tick closes once every partition that is delivering has passed its word 3.
  // Eight-bit tick differences suffice because live partitions share one tick count.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] lead;
      lead = progress_tick[p] - open_tick[7:0];
      passed[p] = (lead != 8'd0 && !lead[7]) || (lead == 8'd0 && progress_last[p]);
    end
    finalize = open_valid && !closing && ((passed | ~waiting) == 4'hF);
  end

  logic [31:0] open_tick_next;
  logic        open_valid_next;

  always_comb begin
    open_tick_next = open_tick;
    open_valid_next = open_valid;
    if (!open_valid) begin
      open_valid_next = starting;
      open_tick_next = starting ? start_tick : open_tick;
    end else if (closing) begin
      open_valid_next = 1'b0;
    end else if (finalize) begin
      open_tick_next = open_tick + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_tick <= '0;
      progress_valid <= '0;
      progress_last <= '0;
      for (int p = 0; p < 4; p++) begin
        progress_tick[p] <= '0;
      end
    end else begin
      open_valid <= open_valid_next;
      open_tick <= open_tick_next;

      for (int p = 0; p < 4; p++) begin
        if (!in_used[p]) begin
          progress_valid[p] <= 1'b0;
        end else if (in_valid[p]) begin
          progress_valid[p] <= 1'b1;
          progress_tick[p] <= in_tick[8*p +: 8];
          progress_last[p] <= in_word[2*p +: 2] == 2'd3;
        end
      end
    end
  end

  // PARTITION ASSEMBLY
  // Each partition keeps the tick it is receiving and the last tick it has
  // completed. The held tick is read when the open tick is finalized, and the
  // next tick but one of that partition must not start before then
  // (hold_never_overrun).
  logic         hold_valid [4];
  logic [7:0]   hold_tick [4];
  logic [3:0]   hold_mask [4];
  logic [287:0] hold_data [4];
  logic [21:0]  hold_total [4];
  logic [17:0]  hold_peak [4];
  logic [3:0]   hold_index [4];
  logic [3:0]   hold_behind;            // held tick is the open one or older
  logic [3:0]   commit;
  logic [7:0]   commit_tick [4];
  logic [3:0]   overrun;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [7:0] hold_lead;

    assign hold_lead = hold_tick[p] - open_tick[7:0];
    assign hold_behind[p] = hold_lead == 8'd0 || hold_lead[7];

    s2_assembly u_assembly (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (!open_valid || !in_used[p]),
      .release_hold (finalize && hold_behind[p]),
      .write        (accept[p]),
      .word         (in_word[2*p +: 2]),
      .tick         (in_tick[8*p +: 8]),
      .data         (in_data[72*p +: 72]),
      .hold_valid   (hold_valid[p]),
      .hold_tick    (hold_tick[p]),
      .hold_mask    (hold_mask[p]),
      .hold_data    (hold_data[p]),
      .hold_total   (hold_total[p]),
      .hold_peak    (hold_peak[p]),
      .hold_index   (hold_index[p]),
      .commit       (commit[p]),
      .commit_tick  (commit_tick[p]),
      .overrun      (overrun[p])
    );
  end

  // COUNTED PARTITIONS
  // Whether a partition's held tick is the open one is worked out a cycle
  // ahead from the next state of both, to keep the compare off the fetch path.
  logic [3:0]  counted;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic       valid_next;
        logic [7:0] tick_next;
        valid_next = commit[p] || (hold_valid[p] && open_valid && in_used[p] && !(finalize && hold_behind[p]));
        tick_next = commit[p] ? commit_tick[p] : hold_tick[p];
        counted[p] <= used[p] && open_valid_next && valid_next && tick_next == open_tick_next[7:0];
      end
    end
  end

  // LARGEST TILE
  logic [17:0] part_peak [4];
  logic [3:0]  part_index [4];
  logic [5:0]  peak_channel;

  always_comb begin
    logic [17:0] low_peak;
    logic [17:0] high_peak;
    logic [4:0]  low_channel;
    logic [4:0]  high_channel;
    for (int p = 0; p < 4; p++) begin
      part_peak[p] = counted[p] ? hold_peak[p] : 18'd0;
      part_index[p] = counted[p] ? hold_index[p] : 4'd0;
    end
    if (part_peak[1] > part_peak[0]) begin
      low_peak = part_peak[1];
      low_channel = {1'b1, part_index[1]};
    end else begin
      low_peak = part_peak[0];
      low_channel = {1'b0, part_index[0]};
    end
    if (part_peak[3] > part_peak[2]) begin
      high_peak = part_peak[3];
      high_channel = {1'b1, part_index[3]};
    end else begin
      high_peak = part_peak[2];
      high_channel = {1'b0, part_index[2]};
    end
    if (high_peak > low_peak) begin
      peak_channel = {1'b1, high_channel};
    end else begin
      peak_channel = {1'b0, low_channel};
    end
  end

  // NEIGHBOUR FETCH
  // The 3x3 tiles are taken from the held ticks in the finalize cycle itself,
  // because a partition that runs ahead may replace its held tick in the next.
  logic [17:0] near_next [3][3];
  logic [17:0] near [3][3];
  logic        near_valid;
  logic [31:0] near_tick;
  logic [21:0] near_part [4];          // partition totals
  logic [2:0]  near_x;
  logic [2:0]  near_y;

  always_comb begin
    logic [7:0]   row_hot;
    logic [7:0]   column_hot;
    logic [7:0]   row_select [3];
    logic [7:0]   column_select [3];
    logic [143:0] line_data [3];
    logic [1:0]   line_present [3];

    // one-hot selects, so that rows and columns past the edge select nothing
    row_hot = 8'd1 << peak_channel[5:3];
    column_hot = 8'd1 << peak_channel[2:0];
    row_select[0] = row_hot >> 1;
    row_select[1] = row_hot;
    row_select[2] = row_hot << 1;
    column_select[0] = column_hot >> 1;
    column_select[1] = column_hot;
    column_select[2] = column_hot << 1;

    // rows first, then columns, to share the row multiplexers
    for (int dy = 0; dy < 3; dy++) begin
      line_data[dy] = '0;
      line_present[dy] = '0;
      for (int r = 0; r < 8; r++) begin
        if (row_select[dy][r]) begin
          line_data[dy] = line_data[dy] | hold_data[r / 2][144*(r % 2) +: 144];
          line_present[dy] = line_present[dy] | (hold_mask[r / 2][2*(r % 2) +: 2] & {2{counted[r / 2]}});
        end
      end
      for (int dx = 0; dx < 3; dx++) begin
        near_next[dy][dx] = '0;
        for (int c = 0; c < 8; c++) begin
          if (column_select[dx][c] && line_present[dy][c / 4]) begin
            near_next[dy][dx] = near_next[dy][dx] | line_data[dy][18*c +: 18];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_tick <= '0;
      near_x <= '0;
      near_y <= '0;
      for (int dy = 0; dy < 3; dy++) begin
        for (int dx = 0; dx < 3; dx++) begin
          near[dy][dx] <= '0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        near_part[p] <= '0;
      end
    end else begin
      near_valid <= finalize;
      near_tick <= open_tick;
      for (int p = 0; p < 4; p++) begin
        near_part[p] <= counted[p] ? hold_total[p] : 22'd0;
      end
      near_x <= peak_channel[2:0];
      near_y <= peak_channel[5:3];
      near <= near_next;
    end
  end

  // TICK TOTAL AND MOMENTS
  // MX is kept as x * M0 + (right column - left column), and MY likewise.
  logic [23:0] total;
  logic [19:0] column_sum [3];
  logic [19:0] row_top;
  logic [19:0] row_bottom;
  logic        moment_valid;
  logic [31:0] moment_tick;
  logic [23:0] moment_total;
  logic        moment_above;
  logic [2:0]  moment_x;
  logic [2:0]  moment_y;
  logic [21:0] moment_zero;
  logic [20:0] moment_dx;               // signed
  logic [20:0] moment_dy;               // signed

  always_comb begin
    total = 24'(near_part[0]) + 24'(near_part[1]) + 24'(near_part[2]) + 24'(near_part[3]);
    for (int dx = 0; dx < 3; dx++) begin
      column_sum[dx] = 20'(near[0][dx]) + 20'(near[1][dx]) + 20'(near[2][dx]);
    end
    row_top = 20'(near[0][0]) + 20'(near[0][1]) + 20'(near[0][2]);
    row_bottom = 20'(near[2][0]) + 20'(near[2][1]) + 20'(near[2][2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_valid <= 1'b0;
      moment_tick <= '0;
      moment_total <= '0;
      moment_above <= 1'b0;
      moment_x <= '0;
      moment_y <= '0;
      moment_zero <= '0;
      moment_dx <= '0;
      moment_dy <= '0;
    end else begin
      moment_valid <= near_valid;
      moment_tick <= near_tick;
      moment_total <= total;
      moment_above <= total > s2_threshold;
      moment_x <= near_x;
      moment_y <= near_y;
      moment_zero <= 22'(column_sum[0]) + 22'(column_sum[1]) + 22'(column_sum[2]);
      moment_dx <= 21'(column_sum[2]) - 21'(column_sum[0]);
      moment_dy <= 21'(row_bottom) - 21'(row_top);
    end
  end

  // S2 PULSE
  logic        in_pulse;
  logic [31:0] best_tick;
  logic [23:0] best_total;
  logic [21:0] best_zero;
  logic [20:0] best_dx;
  logic [20:0] best_dy;
  logic [2:0]  best_x;
  logic [2:0]  best_y;
  logic        request_valid;
  logic [31:0] request_tick;
  logic [21:0] request_zero;
  logic [20:0] request_dx;
  logic [20:0] request_dy;
  logic [2:0]  request_x;
  logic [2:0]  request_y;
  logic        take_best;
  logic        pulse_end;
  logic        launch;
  logic        solving;

  assign take_best = moment_valid && moment_above && (!in_pulse || moment_total > best_total);
  assign pulse_end = moment_valid && !moment_above && in_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pulse <= 1'b0;
      best_tick <= '0;
      best_total <= '0;
      best_zero <= '0;
      best_dx <= '0;
      best_dy <= '0;
      best_x <= '0;
      best_y <= '0;
      request_valid <= 1'b0;
      request_tick <= '0;
      request_zero <= '0;
      request_dx <= '0;
      request_dy <= '0;
      request_x <= '0;
      request_y <= '0;
    end else begin
      if (moment_valid) begin
        in_pulse <= moment_above;
      end
      if (take_best) begin
        best_tick <= moment_tick;
        best_total <= moment_total;
        best_zero <= moment_zero;
        best_dx <= moment_dx;
        best_dy <= moment_dy;
        best_x <= moment_x;
        best_y <= moment_y;
      end

      if (launch) begin
        request_valid <= 1'b0;
      end
      if (pulse_end) begin
        request_valid <= 1'b1;
        request_tick <= best_tick;
        request_zero <= best_zero;
        request_dx <= best_dx;
        request_dy <= best_dy;
        request_x <= best_x;
        request_y <= best_y;
      end
    end
  end

  // POSITION
  // The numerator 4 * MX + M0 equals (4x + 1) * M0 + 4 * (right - left).
  logic        prepare_valid;
  logic [31:0] prepare_tick;
  logic [21:0] prepare_zero;
  logic [26:0] scaled_x;
  logic [26:0] scaled_y;
  logic [20:0] prepare_dx;
  logic [20:0] prepare_dy;
  logic [27:0] numerator_x;
  logic [27:0] numerator_y;
  logic [31:0] solve_tick;
  logic        x_busy;
  logic        y_busy;
  logic        x_done;
  logic        y_done;
  logic [3:0]  x_quotient;
  logic [3:0]  y_quotient;

  function automatic logic [26:0] scale(input logic [21:0] zero, input logic [2:0] position);
    logic [26:0] result;
    result = 27'(zero);
    if (position[0]) begin
      result = result + (27'(zero) << 2);
    end
    if (position[1]) begin
      result = result + (27'(zero) << 3);
    end
    if (position[2]) begin
      result = result + (27'(zero) << 4);
    end
    return result;
  endfunction

  assign solving = prepare_valid || x_busy || y_busy;
  assign launch = request_valid && !solving;
  assign numerator_x = {1'b0, scaled_x} + {{5{prepare_dx[20]}}, prepare_dx, 2'b00};
  assign numerator_y = {1'b0, scaled_y} + {{5{prepare_dy[20]}}, prepare_dy, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
      prepare_tick <= '0;
      prepare_zero <= '0;
      scaled_x <= '0;
      scaled_y <= '0;
      prepare_dx <= '0;
      prepare_dy <= '0;
      solve_tick <= '0;
    end else begin
      prepare_valid <= launch;
      if (launch) begin
        prepare_tick <= request_tick;
        prepare_zero <= request_zero;
        scaled_x <= scale(request_zero, request_x);
        scaled_y <= scale(request_zero, request_y);
        prepare_dx <= request_dx;
        prepare_dy <= request_dy;
      end
      if (prepare_valid) begin
        solve_tick <= prepare_tick;
      end
    end
  end

  divider #(
    .NUMERATOR_WIDTH   (27),
    .DENOMINATOR_WIDTH (23),
    .QUOTIENT_WIDTH    (4)
  ) u_divide_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (prepare_valid),
    .numerator   (numerator_x[26:0]),
    .denominator ({prepare_zero, 1'b0}),
    .busy        (x_busy),
    .done        (x_done),
    .quotient    (x_quotient)
  );

  divider #(
    .NUMERATOR_WIDTH   (27),
    .DENOMINATOR_WIDTH (23),
    .QUOTIENT_WIDTH    (4)
  ) u_divide_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (prepare_valid),
    .numerator   (numerator_y[26:0]),
    .denominator ({prepare_zero, 1'b0}),
    .busy        (y_busy),
    .done        (y_done),
    .quotient    (y_quotient)
  );

  // S2 OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tick <= '0;
      s2_x <= '0;
      s2_y <= '0;
    end else begin
      s2_valid <= x_done && y_done;
      if (x_done && y_done) begin
        s2_tick <= solve_tick;
        s2_x <= x_quotient;
        s2_y <= y_quotient;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      hold_never_overrun: assert (overrun == 4'd0);
      word_never_early: assert (!(open_valid && !closing && early != 4'd0));
      request_never_lost: assert (!(pulse_end && request_valid && !launch));
      numerator_never_negative: assert (!(prepare_valid && (numerator_x[27] || numerator_y[27])));
      weight_never_zero: assert (!(prepare_valid && prepare_zero == 22'd0));
    end
  end

endmodule
