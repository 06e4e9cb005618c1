// Hit record FIFO with four writes and one read a cycle, and the hit port.
module hit_fifo #(
  parameter int HIT_FIFO_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             checks_on,     // low from test mode until a core reset
  input  logic             live,
  input  logic             word_valid,
  input  logic [1:0]       word_index,
  input  logic             word_live,
  input  logic [31:0]      word_tick,
  input  logic [3:0]       record_valid,
  input  logic [3:0]       record_late,
  input  logic [3:0][28:0] record_data,     // {channel, peak, baseline}
  input  logic             hit_ready,
  output logic             hit_valid,
  output logic [63:0]      hit_data,
  output logic [31:0]      hit_time,
  output logic             hit_live,
  output logic [5:0]       drop_count
);

  // Entries sit in four banks, so that each bank takes at most one record a
  // cycle. A depth that is not a multiple of four gets unused rows.
  localparam int ROWS = (HIT_FIFO_DEPTH + 3) / 4;
  localparam logic [5:0] DEPTH = 6'(HIT_FIFO_DEPTH);
  localparam logic [2:0] LAST_ROW = 3'(ROWS - 1);

  function automatic logic earlier(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] difference;
    difference = second - first;
    return !difference[31] && difference != 32'd0;
  endfunction

  // RECORD TICK
  // Records leave the pipes two cycles after their word, four ticks after
  // the hit. Every record of a cycle has the same tick.
  logic        word1_valid;
  logic [1:0]  word1_index;
  logic        word1_live;
  logic [31:0] word1_tick;
  logic        word2_valid;
  logic [1:0]  word2_index;
  logic        word2_live;
  logic [31:0] record_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_valid <= 1'b0;
      word1_index <= '0;
      word1_live  <= 1'b0;
      word1_tick  <= '0;
      word2_valid <= 1'b0;
      word2_index <= '0;
      word2_live  <= 1'b0;
      record_tick <= '0;
    end else begin
      word1_valid <= word_valid;
      word1_index <= word_index;
      word1_live  <= word_live;
      word1_tick  <= word_tick;
      word2_valid <= word1_valid;
      word2_index <= word1_index;
      word2_live  <= word1_live;
      record_tick <= word1_tick - 32'd4;
    end
  end

  // WATERMARK
  // After the records of a word of tick t, no record earlier than t - 4 can
  // follow, and after word 3 none earlier than t - 3.
  logic [31:0] watermark;
  logic        watermark_valid;
  logic        watermark_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_valid <= 1'b0;
    end else if (!live) begin
      watermark_valid <= 1'b0;
    end else if (word2_valid && word2_live) begin
      watermark_valid <= 1'b1;
    end
  end

  // Each gate is also open in reset, so that the power-up reset reaches its
  // flops in simulation, where the reset pins start low with no falling edge.
  clock_gate u_watermark_gate (
    .clk         (clk),
    .enable      (!rst_n || (live && word2_valid && word2_live)),
    .test_enable (scan_en),
    .gated_clk   (watermark_clk)
  );

  always_ff @(posedge watermark_clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark <= '0;
    end else begin
      watermark <= record_tick + {31'd0, word2_index == 2'd3};
    end
  end

  // WRITE
  // Kept records are ranked in channel order, and the first ones that fit
  // go to consecutive entries from the write pointer. The entry sent in the
  // same cycle counts as free, since the pop comes from registers.
  logic [ROWS-1:0][3:0][60:0] entries;
  logic [2:0]                 write_row;
  logic [1:0]                 write_bank;
  logic [2:0]                 read_row;
  logic [1:0]                 read_bank;
  logic [5:0]                 count;
  logic [3:0]                 keep;
  logic [3:0][1:0]            rank;
  logic [3:0]                 accept;
  logic [2:0]                 accepted;
  logic [2:0]                 incoming;
  logic [5:0]                 free;
  logic [2:0]                 kept;
  logic [3:0]                 kept_above;     // more than k records kept
  logic [3:0]                 free_above;     // more than k entries free
  logic [3:0]                 bank_write;
  logic [3:0][2:0]            bank_row;
  logic [3:0][28:0]           bank_data;
  logic                       pop;

  always_comb begin
    free = DEPTH - count + {5'd0, pop};
    incoming = '0;
    accepted = '0;
    kept = '0;
    for (int record = 0; record < 4; record++) begin
      keep[record] = record_valid[record] && !record_late[record] && live;
      rank[record] = accepted[1:0];
      accept[record] = keep[record] && {3'b000, accepted} < free;
      accepted = accepted + {2'b00, accept[record]};
      incoming = incoming + {2'b00, record_valid[record]};
      kept = kept + {2'b00, keep[record]};
    end

    bank_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (2'(bank) < write_bank) begin
        bank_row[bank] = write_row == LAST_ROW ? 3'd0 : write_row + 3'd1;
      end else begin
        bank_row[bank] = write_row;
      end
      for (int record = 0; record < 4; record++) begin
        if (accept[record] && rank[record] + write_bank == 2'(bank)) begin
          bank_data[bank] = bank_data[bank] | record_data[record];
        end
      end
    end
  end

  // ENTRY GATES
  // Accepted records fill the banks from write_bank on, and their number is
  // the lower of the records kept and the entries free. A bank is written
  // when both exceed its distance from write_bank, which gives the entry
  // gates the decode of the rank chain above without its depth.
  always_comb begin
    for (int distance = 0; distance < 4; distance++) begin
      kept_above[distance] = kept > 3'(distance);
      free_above[distance] = free > 6'(distance);
    end

    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - write_bank;
      bank_write[bank] = kept_above[offset] && free_above[offset];
    end
  end

  logic [ROWS-1:0][3:0] entries_clk;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      clock_gate u_entries_gate (
        .clk         (clk),
        .enable      (!rst_n || (bank_write[bank] && bank_row[bank] == 3'(row))),
        .test_enable (scan_en),
        .gated_clk   (entries_clk[row][bank])
      );

      always_ff @(posedge entries_clk[row][bank] or negedge rst_n) begin
        if (!rst_n) begin
          entries[row][bank] <= '0;
        end else begin
          entries[row][bank] <= {record_tick, bank_data[bank]};
        end
      end
    end
  end

  // POINTERS AND DROPS
  // A partition that is not live empties the FIFO, and every record it
  // holds or receives counts as dropped.
  logic       ready_registered;
  logic [2:0] write_bank_sum;
  logic [2:0] read_row_next;

  assign pop = ready_registered && live && count != 6'd0;
  assign write_bank_sum = {1'b0, write_bank} + accepted;
  assign read_row_next = read_row == LAST_ROW ? 3'd0 : read_row + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row  <= '0;
      write_bank <= '0;
      read_row   <= '0;
      read_bank  <= '0;
      count      <= '0;
      drop_count <= '0;
    end else if (!live) begin
      read_row   <= write_row;
      read_bank  <= write_bank;
      count      <= '0;
      drop_count <= count + {3'b000, incoming};
    end else begin
      write_bank <= write_bank_sum[1:0];
      if (write_bank_sum[2]) begin
        write_row <= write_row == LAST_ROW ? 3'd0 : write_row + 3'd1;
      end
      if (pop) begin
        read_bank <= read_bank + 2'd1;
        if (read_bank == 2'd3) begin
          read_row <= read_row_next;
        end
      end
      count      <= count + {3'b000, accepted} - {5'd0, pop};
      drop_count <= {3'b000, incoming - accepted};
    end
  end

  // HIT PORT
  // hit_time is the lower of the oldest record's tick and the watermark
  // behind it, one cycle late. A late watermark is only ever lower.
  logic [60:0] head;
  logic [31:0] head_tick;
  logic [31:0] oldest;

  always_comb begin
    head = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (read_row == 3'(row)) begin
        head = entries[row][read_bank];
      end
    end
  end

  assign head_tick = head[60:29];
  assign oldest = count == 6'd0 || earlier(watermark, head_tick) ? watermark : head_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_registered <= 1'b0;
      hit_valid        <= 1'b0;
      hit_data         <= '0;
      hit_time         <= '0;
      hit_live         <= 1'b0;
    end else begin
      ready_registered <= hit_ready;
      hit_valid        <= pop;
      hit_data         <= {head[60:29], 2'b00, head[28:25], 1'b0, head[24:0]};
      hit_time         <= oldest;
      hit_live         <= live && watermark_valid;
    end
  end

  // CHECKS
  for (genvar record = 0; record < 4; record++) begin : g_record_checks
    a_record_not_before_watermark : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      accept[record] |-> !earlier(record_tick, watermark));
  end

  a_count_in_range : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    count <= DEPTH);

  a_watermark_rises : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    hit_live && $past(hit_live) |-> !earlier(hit_time, $past(hit_time)));

  a_record_not_overtaken : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    hit_valid && $past(hit_live) |-> !earlier(hit_data[63:32], $past(hit_time)));

endmodule
