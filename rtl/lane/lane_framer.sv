// Word framing, time marks and the tick counter of the partition.
module lane_framer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        lane_run,         // lane reset released, in step with clk
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [49:0] in_word,          // {sync, frame, data}
  input  logic        write_stalled,    // lane writes stopped or fell short
  output logic        word_valid,
  output logic [1:0]  word_index,
  output logic [47:0] word_data,
  output logic [31:0] word_tick,
  output logic        word_live,
  output logic        frame_start,      // a word 0 is used in this cycle
  output logic        live,
  output logic [31:0] tick,
  output logic        frame_error,
  output logic        sync_error,
  output logic        lane_stopped
);

  logic sync_value;
  logic frame_value;
  logic flush;

  assign sync_value  = in_word[49];
  assign frame_value = in_word[48];

  // A lane reset clears the framing and the mark record at a clock edge,
  // like any input, so that the registers on the core reset alone never see
  // them change between edges. No word is taken during it.
  assign flush = !lane_run;

  // WORD INDEX
  // A word is taken in every cycle that the lane FIFO offers one. Two word 0s
  // in a row, which only a frame error gives, then reach the pipes in
  // consecutive cycles, and the pipes forward the channel context for them.
  logic       framed;
  logic [1:0] index;
  logic       check_first;
  logic       check_second;
  logic       starts_frame;
  logic       take;
  logic       take_start;
  logic       index_error;
  logic [1:0] next_index;
  logic [1:0] held_valid;
  logic [1:0] held_index [2];

  assign starts_frame = frame_value || (framed && index == 2'd3);
  assign take = in_valid && !flush && (framed || frame_value);
  assign take_start = take && starts_frame;
  assign index_error = take && framed && (frame_value != (index == 2'd3));
  assign next_index = frame_value ? 2'd0 : index + 2'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      framed      <= 1'b0;
      index       <= '0;
      frame_error <= 1'b0;
    end else if (flush) begin
      framed      <= 1'b0;
      index       <= '0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= index_error;
      if (take) begin
        framed <= 1'b1;
        index  <= next_index;
      end
    end
  end

  // CODE RECEIVER
  logic        receiving;
  logic [4:0]  code_bits;
  logic [31:0] code;
  logic [4:0]  mark_frames;                // frames begun since the mark

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      receiving   <= 1'b0;
      code_bits   <= '0;
      mark_frames <= '0;
      check_first <= 1'b0;
    end else if (flush) begin
      receiving   <= 1'b0;
      code_bits   <= '0;
      mark_frames <= '0;
      check_first <= 1'b0;
    end else begin
      check_first <= 1'b0;
      if (take && receiving) begin
        code_bits <= code_bits + 5'd1;
        if (take_start && mark_frames != 5'd31) begin
          mark_frames <= mark_frames + 5'd1;
        end
        if (code_bits == 5'd31) begin
          receiving   <= 1'b0;
          check_first <= 1'b1;
        end
      end else if (take_start && sync_value) begin
        receiving   <= 1'b1;
        code_bits   <= '0;
        mark_frames <= '0;
      end
    end
  end

  // Each gate is also open in reset, so that the power-up reset reaches its
  // flops in simulation, where the reset pins start low with no falling edge.
  logic code_clk;

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (!core_rst_n || (take && receiving)),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code <= '0;
    end else begin
      code <= {code[30:0], sync_value};
    end
  end

  // MARK CHECK
  // A code plus the frames since its mark is the tick of the current frame.
  // While not live the tick counter is loaded with it at every mark, and it
  // counts frames in between, so a match means that two marks agree. While
  // live the same compare checks the counter. A frame error or a stopped lane
  // may have lost frames, so either one ends live and clears the mark record.
  // Words are still taken in the two check cycles. A word 0 there comes one
  // or two words after the last code bit, so it is a frame error. Its frame
  // start moves the tick only after the compare, and a tick loaded after its
  // slip needs the next mark to agree before the partition goes live.
  logic [31:0] expected;
  logic        mark_valid;
  logic        armed;
  logic        tick_match;
  logic        load_tick;
  logic        slip;

  assign tick_match = expected == tick;
  assign load_tick = check_second && !live && !armed && !flush;
  assign slip = index_error || write_stalled;

  // The sum is compared only while check_second is high, so it loads only
  // with check_first.
  logic expected_clk;

  clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (!core_rst_n || check_first),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected <= '0;
    end else begin
      expected <= code + {27'd0, mark_frames};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_valid   <= 1'b0;
      check_second <= 1'b0;
      armed        <= 1'b0;
      live         <= 1'b0;
      sync_error   <= 1'b0;
      lane_stopped <= 1'b0;
    end else if (flush) begin
      mark_valid   <= 1'b0;
      check_second <= 1'b0;
      armed        <= 1'b0;
      live         <= 1'b0;
      sync_error   <= 1'b0;
      lane_stopped <= 1'b0;
    end else begin
      check_second <= check_first;
      sync_error   <= check_second && live && !tick_match;
      lane_stopped <= live && write_stalled;
      if (slip) begin
        mark_valid <= 1'b0;
        armed      <= 1'b0;
        live       <= 1'b0;
      end else begin
        if (load_tick) begin
          mark_valid <= 1'b1;
          armed      <= mark_valid && tick_match;
        end
        if (take_start && armed) begin
          live  <= 1'b1;
          armed <= 1'b0;
        end
      end
    end
  end

  // TICK COUNTER
  // Only a core reset clears the tick, because TICK is a register.
  logic tick_clk;

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (!core_rst_n || load_tick || take_start),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tick <= '0;
    end else if (load_tick) begin
      tick <= expected;
    end else begin
      tick <= tick + 32'd1;
    end
  end

  // WORD HOLD
  // Each word waits for the two words after it, so that a frame error or a
  // stop that they show can still keep it from being used live. Their frame
  // starts tell how far the tick counter has moved on since the held word.
  logic [47:0] held_data [2];
  logic [1:0]  held_live;
  logic        take_live;
  logic        release_word;
  logic [1:0]  hold_clk;

  assign take_live = take_start ? live || armed : live;
  assign release_word = take && held_valid[1];
  assign frame_start = release_word && held_index[1] == 2'd0;

  for (genvar word = 0; word < 2; word++) begin : g_hold
    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (!core_rst_n || take),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[word])
    );

    always_ff @(posedge hold_clk[word] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held_data[word] <= '0;
      end else begin
        held_data[word] <= word == 0 ? in_word[47:0] : held_data[0];
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid    <= '0;
      held_index[0] <= '0;
      held_index[1] <= '0;
      held_live     <= '0;
    end else if (flush) begin
      held_valid    <= '0;
      held_index[0] <= '0;
      held_index[1] <= '0;
      held_live     <= '0;
    end else if (take) begin
      held_valid    <= {held_valid[0], 1'b1};
      held_index[0] <= next_index;
      held_index[1] <= held_index[0];
      held_live     <= {held_live[0] && !slip, take_live && !slip};
    end else if (slip) begin
      held_live <= '0;
    end
  end

  // WORD OUTPUT
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
      word_data  <= '0;
      word_tick  <= '0;
      word_live  <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
      word_live  <= 1'b0;
    end else begin
      word_valid <= release_word;
      word_index <= held_index[1];
      word_data  <= held_data[1];
      word_tick  <= tick - {31'd0, held_index[0] == 2'd0};
      word_live  <= held_live[1] && !slip;
    end
  end

endmodule
