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

  // Three tick slots rotate behind the oldest open tick. A finalized slot stays
  // busy until the neighbour fetch has read it, so a partition may run one tick
  // plus about three core cycles ahead of the slowest one.
  localparam int SLOTS = 3;

  function automatic logic slot_busy(input logic [SLOTS-1:0] flags, input logic [1:0] slot);
    case (slot)
      2'd0: return flags[0];
      2'd1: return flags[1];
      default: return flags[2];
    endcase
  endfunction

  function automatic logic [1:0] ring_slot(input logic [1:0] base, input logic [1:0] step);
    logic [2:0] position;
    position = {1'b0, base} + {1'b0, step};
    if (position >= 3'd3) begin
      position = position - 3'd3;
    end
    return position[1:0];
  endfunction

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

  // TICK SLOTS
  logic [71:0] slot_data [SLOTS][16];   // index 4 * partition + word
  logic [15:0] slot_mask [SLOTS];       // word written for this tick
  logic [SLOTS-1:0] busy;
  logic [1:0]  head;                    // slot of the oldest open tick
  logic [31:0] open_tick;
  logic        open_valid;

  // PARTITION PROGRESS
  logic [3:0]  progress_valid;
  logic [7:0]  progress_tick [4];
  logic [3:0]  progress_last;           // last word seen was word 3

  // WORD ACCEPTANCE
  logic [3:0]  live_word;
  logic [7:0]  offset [4];
  logic [3:0]  in_window;
  logic [1:0]  target [4];
  logic [3:0]  accept;
  logic [3:0]  blocked;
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
    starting = !open_valid && (live_word != 4'd0) && !slot_busy(busy, head);

    start_time = in_time[32*first +: 32];
    start_delta = in_tick[8*first +: 8] - start_time[7:0];
    start_tick = start_time + {{24{start_delta[7]}}, start_delta};

    for (int p = 0; p < 4; p++) begin
      waiting[p] = in_used[p] && progress_valid[p];
    end
    closing = open_valid && (waiting == 4'd0);

    for (int p = 0; p < 4; p++) begin
      offset[p] = in_tick[8*p +: 8] - open_tick[7:0];
      in_window[p] = offset[p] <= 8'd2;
      if (open_valid) begin
        target[p] = ring_slot(head, offset[p][1:0]);
        accept[p] = live_word[p] && in_window[p] && !slot_busy(busy, target[p]) && !closing;
        blocked[p] = live_word[p] && in_window[p] && slot_busy(busy, target[p]);
      end else begin
        target[p] = head;
        accept[p] = starting && (first == 2'(p));
        blocked[p] = 1'b0;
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
    finalize = open_valid && !closing && ((passed | ~waiting) == 4'hF) && !slot_busy(busy, head);
  end

  // P1 TO P4 STAGE VALIDS AND SLOTS
  logic        fin_valid;
  logic [1:0]  fin_slot;
  logic [31:0] fin_tick;
  logic [3:0]  fin_used;
  logic        group_valid;
  logic [1:0]  group_slot;
  logic [31:0] group_tick;
  logic [3:0]  group_used;
  logic        part_valid;
  logic [1:0]  part_slot;
  logic [31:0] part_tick;
  logic [3:0]  part_used;
  logic        total_valid;
  logic [1:0]  total_slot;
  logic [31:0] total_tick;
  logic [3:0]  total_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_tick <= '0;
      head <= '0;
      busy <= '0;
      progress_valid <= '0;
      progress_last <= '0;
      for (int p = 0; p < 4; p++) begin
        progress_tick[p] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_mask[s] <= '0;
        for (int g = 0; g < 16; g++) begin
          slot_data[s][g] <= '0;
        end
      end
    end else begin
      // open tick
      if (!open_valid) begin
        if (starting) begin
          open_valid <= 1'b1;
          open_tick <= start_tick;
        end
      end else if (closing) begin
        open_valid <= 1'b0;
      end else if (finalize) begin
        open_tick <= open_tick + 32'd1;
        head <= ring_slot(head, 2'd1);
      end

      // progress of each partition
      for (int p = 0; p < 4; p++) begin
        if (!in_used[p]) begin
          progress_valid[p] <= 1'b0;
        end else if (in_valid[p]) begin
          progress_valid[p] <= 1'b1;
          progress_tick[p] <= in_tick[8*p +: 8];
          progress_last[p] <= in_word[2*p +: 2] == 2'd3;
        end
      end

      // slot release and clear
      for (int s = 0; s < SLOTS; s++) begin
        if (total_valid && total_slot == 2'(s)) begin
          busy[s] <= 1'b0;
          slot_mask[s] <= '0;
        end
        if (!open_valid && !busy[s]) begin
          slot_mask[s] <= '0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (finalize && head == 2'(s)) begin
          busy[s] <= 1'b1;
        end
      end

      // slot writes
      for (int s = 0; s < SLOTS; s++) begin
        for (int p = 0; p < 4; p++) begin
          if (accept[p] && target[p] == 2'(s)) begin
            slot_data[s][{2'(p), in_word[2*p +: 2]}] <= in_data[72*p +: 72];
            slot_mask[s][{2'(p), in_word[2*p +: 2]}] <= 1'b1;
          end
        end
      end
    end
  end

  // SLOT READ
  function automatic logic [17:0] slot_sum(
    input logic [71:0] word_data,
    input logic        present,
    input int          lane
  );
    if (present) begin
      return word_data[18*lane +: 18];
    end
    return 18'd0;
  endfunction

  // SLOT SELECT
  logic [71:0] fin_words [16];
  logic [15:0] fin_mask;
  logic [71:0] total_words [16];
  logic [15:0] total_mask;

  always_comb begin
    case (fin_slot)
      2'd0: begin
        fin_words = slot_data[0];
        fin_mask = slot_mask[0];
      end
      2'd1: begin
        fin_words = slot_data[1];
        fin_mask = slot_mask[1];
      end
      default: begin
        fin_words = slot_data[2];
        fin_mask = slot_mask[2];
      end
    endcase
    case (total_slot)
      2'd0: begin
        total_words = slot_data[0];
        total_mask = slot_mask[0];
      end
      2'd1: begin
        total_words = slot_data[1];
        total_mask = slot_mask[1];
      end
      default: begin
        total_words = slot_data[2];
        total_mask = slot_mask[2];
      end
    endcase
  end

  // P1: GROUPS OF FOUR CHANNELS
  logic [19:0] group_total [16];
  logic [17:0] group_peak [16];
  logic [1:0]  group_index [16];
  logic [19:0] group_total_next [16];
  logic [17:0] group_peak_next [16];
  logic [1:0]  group_index_next [16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [17:0] value [4];
      logic        present;
      logic [17:0] low_peak;
      logic [17:0] high_peak;
      logic        low_pick;
      logic        high_pick;
      present = fin_mask[g] && fin_used[g / 4];
      for (int j = 0; j < 4; j++) begin
        value[j] = slot_sum(fin_words[g], present, j);
      end
      group_total_next[g] = 20'(value[0]) + 20'(value[1]) + 20'(value[2]) + 20'(value[3]);
      low_pick = value[1] > value[0];
      high_pick = value[3] > value[2];
      low_peak = low_pick ? value[1] : value[0];
      high_peak = high_pick ? value[3] : value[2];
      if (high_peak > low_peak) begin
        group_peak_next[g] = high_peak;
        group_index_next[g] = {1'b1, high_pick};
      end else begin
        group_peak_next[g] = low_peak;
        group_index_next[g] = {1'b0, low_pick};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
      fin_slot <= '0;
      fin_tick <= '0;
      fin_used <= '0;
      group_valid <= 1'b0;
      group_slot <= '0;
      group_tick <= '0;
      group_used <= '0;
      for (int g = 0; g < 16; g++) begin
        group_total[g] <= '0;
        group_peak[g] <= '0;
        group_index[g] <= '0;
      end
    end else begin
      fin_valid <= finalize;
      if (finalize) begin
        fin_slot <= head;
        fin_tick <= open_tick;
        fin_used <= in_used;
      end
      group_valid <= fin_valid;
      if (fin_valid) begin
        group_slot <= fin_slot;
        group_tick <= fin_tick;
        group_used <= fin_used;
        for (int g = 0; g < 16; g++) begin
          group_total[g] <= group_total_next[g];
          group_peak[g] <= group_peak_next[g];
          group_index[g] <= group_index_next[g];
        end
      end
    end
  end

  // P2: PARTITIONS
  logic [21:0] part_total [4];
  logic [17:0] part_peak [4];
  logic [3:0]  part_index [4];
  logic [21:0] part_total_next [4];
  logic [17:0] part_peak_next [4];
  logic [3:0]  part_index_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [17:0] low_peak;
      logic [17:0] high_peak;
      logic [2:0]  low_index;
      logic [2:0]  high_index;
      part_total_next[p] = 22'(group_total[4*p]) + 22'(group_total[4*p + 1])
                         + 22'(group_total[4*p + 2]) + 22'(group_total[4*p + 3]);
      if (group_peak[4*p + 1] > group_peak[4*p]) begin
        low_peak = group_peak[4*p + 1];
        low_index = {1'b1, group_index[4*p + 1]};
      end else begin
        low_peak = group_peak[4*p];
        low_index = {1'b0, group_index[4*p]};
      end
      if (group_peak[4*p + 3] > group_peak[4*p + 2]) begin
        high_peak = group_peak[4*p + 3];
        high_index = {1'b1, group_index[4*p + 3]};
      end else begin
        high_peak = group_peak[4*p + 2];
        high_index = {1'b0, group_index[4*p + 2]};
      end
      if (high_peak > low_peak) begin
        part_peak_next[p] = high_peak;
        part_index_next[p] = {1'b1, high_index};
      end else begin
        part_peak_next[p] = low_peak;
        part_index_next[p] = {1'b0, low_index};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_slot <= '0;
      part_tick <= '0;
      part_used <= '0;
      for (int p = 0; p < 4; p++) begin
        part_total[p] <= '0;
        part_peak[p] <= '0;
        part_index[p] <= '0;
      end
    end else begin
      part_valid <= group_valid;
      if (group_valid) begin
        part_slot <= group_slot;
        part_tick <= group_tick;
        part_used <= group_used;
        for (int p = 0; p < 4; p++) begin
          part_total[p] <= part_total_next[p];
          part_peak[p] <= part_peak_next[p];
          part_index[p] <= part_index_next[p];
        end
      end
    end
  end

  // P3: TICK TOTAL AND LARGEST TILE
  logic [23:0] total;
  logic [5:0]  peak_channel;
  logic [23:0] total_next;
  logic [5:0]  peak_channel_next;

  always_comb begin
    logic [17:0] low_peak;
    logic [17:0] high_peak;
    logic [4:0]  low_channel;
    logic [4:0]  high_channel;
    total_next = 24'(part_total[0]) + 24'(part_total[1]) + 24'(part_total[2]) + 24'(part_total[3]);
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
      peak_channel_next = {1'b1, high_channel};
    end else begin
      peak_channel_next = {1'b0, low_channel};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_slot <= '0;
      total_tick <= '0;
      total_used <= '0;
      total <= '0;
      peak_channel <= '0;
    end else begin
      total_valid <= part_valid;
      if (part_valid) begin
        total_slot <= part_slot;
        total_tick <= part_tick;
        total_used <= part_used;
        total <= total_next;
        peak_channel <= peak_channel_next;
      end
    end
  end

  // P4: NEIGHBOUR FETCH
  // The slot is released at the end of this stage.
  logic [17:0] tile [64];
  logic [17:0] near_next [3][3];
  logic [17:0] near [3][3];
  logic        near_valid;
  logic [31:0] near_tick;
  logic [23:0] near_total;
  logic        near_above;
  logic [2:0]  near_x;
  logic [2:0]  near_y;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      tile[c] = slot_sum(total_words[c / 4], total_mask[c / 4] && total_used[c / 16], c % 4);
    end

    // rows first, then columns, to share the row multiplexers
    for (int dy = 0; dy < 3; dy++) begin
      logic [3:0]  row;
      logic [17:0] line [8];
      row = {1'b0, peak_channel[5:3]} + 4'(dy) - 4'd1;
      for (int x = 0; x < 8; x++) begin
        line[x] = row[3] ? 18'd0 : tile[{row[2:0], 3'(x)}];
      end
      for (int dx = 0; dx < 3; dx++) begin
        logic [3:0] column;
        column = {1'b0, peak_channel[2:0]} + 4'(dx) - 4'd1;
        near_next[dy][dx] = column[3] ? 18'd0 : line[column[2:0]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_tick <= '0;
      near_total <= '0;
      near_above <= 1'b0;
      near_x <= '0;
      near_y <= '0;
      for (int dy = 0; dy < 3; dy++) begin
        for (int dx = 0; dx < 3; dx++) begin
          near[dy][dx] <= '0;
        end
      end
    end else begin
      near_valid <= total_valid;
      if (total_valid) begin
        near_tick <= total_tick;
        near_total <= total;
        near_above <= total > s2_threshold;
        near_x <= peak_channel[2:0];
        near_y <= peak_channel[5:3];
        near <= near_next;
      end
    end
  end

  // P5: ROW AND COLUMN SUMS
  logic        line_valid;
  logic [31:0] line_tick;
  logic [23:0] line_total;
  logic        line_above;
  logic [2:0]  line_x;
  logic [2:0]  line_y;
  logic [19:0] column_sum [3];
  logic [19:0] row_top;
  logic [19:0] row_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_tick <= '0;
      line_total <= '0;
      line_above <= 1'b0;
      line_x <= '0;
      line_y <= '0;
      row_top <= '0;
      row_bottom <= '0;
      for (int dx = 0; dx < 3; dx++) begin
        column_sum[dx] <= '0;
      end
    end else begin
      line_valid <= near_valid;
      if (near_valid) begin
        line_tick <= near_tick;
        line_total <= near_total;
        line_above <= near_above;
        line_x <= near_x;
        line_y <= near_y;
        for (int dx = 0; dx < 3; dx++) begin
          column_sum[dx] <= 20'(near[0][dx]) + 20'(near[1][dx]) + 20'(near[2][dx]);
        end
        row_top <= 20'(near[0][0]) + 20'(near[0][1]) + 20'(near[0][2]);
        row_bottom <= 20'(near[2][0]) + 20'(near[2][1]) + 20'(near[2][2]);
      end
    end
  end

  // P6: MOMENTS
  // MX is kept as x * M0 + (right column - left column), and MY likewise.
  logic        moment_valid;
  logic [31:0] moment_tick;
  logic [23:0] moment_total;
  logic        moment_above;
  logic [2:0]  moment_x;
  logic [2:0]  moment_y;
  logic [21:0] moment_zero;
  logic [20:0] moment_dx;               // signed
  logic [20:0] moment_dy;               // signed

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
      moment_valid <= line_valid;
      if (line_valid) begin
        moment_tick <= line_tick;
        moment_total <= line_total;
        moment_above <= line_above;
        moment_x <= line_x;
        moment_y <= line_y;
        moment_zero <= 22'(column_sum[0]) + 22'(column_sum[1]) + 22'(column_sum[2]);
        moment_dx <= 21'(column_sum[2]) - 21'(column_sum[0]);
        moment_dy <= 21'(row_bottom) - 21'(row_top);
      end
    end
  end

  // P7: S2 PULSE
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
      slot_never_busy: assert (blocked == 4'd0);
      request_never_lost: assert (!(pulse_end && request_valid && !launch));
      numerator_never_negative: assert (!(prepare_valid && (numerator_x[27] || numerator_y[27])));
      weight_never_zero: assert (!(prepare_valid && prepare_zero == 22'd0));
    end
  end

endmodule
