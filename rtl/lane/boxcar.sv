// Running sums over the last N ticks of every channel, and the slow sum port.
module boxcar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             checks_on,     // low from test mode until a core reset
  input  logic             word_valid,
  input  logic [1:0]       word_index,
  input  logic             word_live,
  input  logic [47:0]      word_data,
  input  logic [7:0]       word_tick,
  input  logic             live,
  input  logic [3:0][11:0] baseline,        // from the pipes, one cycle after the word
  input  logic [6:0]       boxcar_length,
  input  logic             boxcar_clear,
  output logic             sum_valid,
  output logic [1:0]       sum_word,
  output logic [7:0]       sum_tick,
  output logic [71:0]      sum_data
);

  // STAGE A: DELAY READ
  // A word reads the slot of N ticks earlier and is written two cycles
  // later, so that N = 64, which reads the slot being replaced, never meets
  // its own write.
  logic [5:0] slot;
  logic [6:0] filled;
  logic       previous_live;
  logic [3:0] clear_pending;
  logic       first_word;
  logic       clear_now;
  logic [5:0] tick_slot;
  logic [6:0] tick_filled;
  logic [3:0] clear_words;
  logic [7:0] read_address;

  assign first_word = word_valid && word_index == 2'd0;
  assign clear_now = first_word && (boxcar_clear || (word_live && !previous_live));
  assign tick_slot = first_word ? slot + 6'd1 : slot;
  assign tick_filled = clear_now ? 7'd0
                     : first_word && filled != 7'd64 ? filled + 7'd1
                     : filled;
  assign clear_words = clear_now ? 4'b1111 : clear_pending;
  assign read_address = {tick_slot - boxcar_length[5:0], word_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot          <= '0;
      filled        <= '0;
      previous_live <= 1'b0;
      clear_pending <= '0;
    end else if (word_valid) begin
      slot          <= tick_slot;
      filled        <= tick_filled;
      clear_pending <= clear_words & ~(4'b0001 << word_index);
      if (first_word) begin
        previous_live <= word_live;
      end
    end
  end

  logic        stage_b_valid;
  logic [1:0]  stage_b_index;
  logic        stage_b_live;
  logic [47:0] stage_b_data;
  logic [5:0]  stage_b_slot;
  logic        stage_b_zero;
  logic        stage_b_subtract;
  logic [6:0]  stage_b_length;
  logic [7:0]  stage_b_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid    <= 1'b0;
      stage_b_index    <= '0;
      stage_b_live     <= 1'b0;
      stage_b_data     <= '0;
      stage_b_slot     <= '0;
      stage_b_zero     <= 1'b0;
      stage_b_subtract <= 1'b0;
      stage_b_length   <= '0;
      stage_b_tick     <= '0;
    end else begin
      stage_b_valid    <= word_valid;
      stage_b_index    <= word_index;
      stage_b_live     <= word_live;
      stage_b_data     <= word_data;
      stage_b_slot     <= tick_slot;
      stage_b_zero     <= clear_words[word_index];
      stage_b_subtract <= tick_filled >= boxcar_length;
      stage_b_length   <= boxcar_length;
      stage_b_tick     <= word_tick;
    end
  end

  // DELAY MEMORY
  logic        write_enable;
  logic [7:0]  write_address;
  logic [47:0] write_data;
  logic [47:0] read_data;
  logic [47:0] delayed;

  sram_2p_256x32 u_delay_lo (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data[31:0]),
    .read_enable  (word_valid),
    .read_addr    (read_address),
    .read_data    (read_data[31:0])
  );

  sram_2p_256x16 u_delay_hi (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data[47:32]),
    .read_enable  (word_valid),
    .read_addr    (read_address),
    .read_data    (read_data[47:32])
  );

  // The macro output is late in the cycle, so it goes straight into a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= read_data;
    end
  end

  // STAGE B: NEW SAMPLE AND BASELINE PRODUCT
  logic [3:0][3:0][17:0] running;           // by word, then sample
  logic [3:0][18:0]      added;
  logic [3:0][17:0]      product;

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      logic [17:0] base;
      base = stage_b_zero ? 18'd0 : running[stage_b_index][sample];
      added[sample] = {1'b0, base} + {7'd0, stage_b_data[12*sample +: 12]};
      product[sample] = {6'd0, baseline[sample]} * {11'd0, stage_b_length};
    end
  end

  logic             stage_c_valid;
  logic [1:0]       stage_c_index;
  logic             stage_c_live;
  logic [5:0]       stage_c_slot;
  logic             stage_c_subtract;
  logic [7:0]       stage_c_tick;
  logic [3:0][18:0] stage_c_added;
  logic [3:0][17:0] stage_c_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_c_valid    <= 1'b0;
      stage_c_index    <= '0;
      stage_c_live     <= 1'b0;
      stage_c_slot     <= '0;
      stage_c_subtract <= 1'b0;
      stage_c_tick     <= '0;
      stage_c_added    <= '0;
      stage_c_product  <= '0;
      write_data       <= '0;
    end else begin
      stage_c_valid    <= stage_b_valid;
      stage_c_index    <= stage_b_index;
      stage_c_live     <= stage_b_live;
      stage_c_slot     <= stage_b_slot;
      stage_c_subtract <= stage_b_subtract;
      stage_c_tick     <= stage_b_tick;
      stage_c_added    <= added;
      stage_c_product  <= product;
      write_data       <= stage_b_data;
    end
  end

  // STAGE C: OLD SAMPLE OUT, WRITE BACK AND SLOW SUM
  logic [3:0][17:0] updated;
  logic [71:0]      slow;

  assign write_enable = stage_c_valid;
  assign write_address = {stage_c_slot, stage_c_index};

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      logic [18:0] old_sample;
      logic [18:0] difference;
      old_sample = stage_c_subtract ? {7'd0, delayed[12*sample +: 12]} : 19'd0;
      updated[sample] = 18'(stage_c_added[sample] - old_sample);
      difference = stage_c_added[sample] - old_sample - {1'b0, stage_c_product[sample]};
      slow[18*sample +: 18] = difference[18] ? 18'd0 : difference[17:0];
    end
  end

  // Running sums, two gates a word
  logic [3:0][1:0] running_clk;

  for (genvar word = 0; word < 4; word++) begin : g_running
    for (genvar half = 0; half < 2; half++) begin : g_half
      clock_gate u_running_gate (
        .clk         (clk),
        .enable      (!rst_n || (stage_c_valid && stage_c_index == 2'(word))),
        .test_enable (scan_en),
        .gated_clk   (running_clk[word][half])
      );

      always_ff @(posedge running_clk[word][half] or negedge rst_n) begin
        if (!rst_n) begin
          running[word][2*half +: 2] <= '0;
        end else begin
          running[word][2*half +: 2] <= updated[2*half +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_word  <= '0;
      sum_tick  <= '0;
      sum_data  <= '0;
    end else begin
      sum_valid <= stage_c_valid && stage_c_live && live;
      sum_word  <= stage_c_index;
      sum_tick  <= stage_c_tick;
      sum_data  <= slow;
    end
  end

  // CHECKS
  a_no_collision : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    word_valid && write_enable |-> read_address != write_address);

  a_read_before_rewrite : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    write_enable && $past(word_valid) |-> $past(read_address) != write_address);

endmodule
