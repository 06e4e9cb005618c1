// Eight-word FIFO from the lane clock to the core clock.
module lane_fifo (
  input  logic        lane_clk,
  input  logic        lane_reset_n,     // core reset, released on lane_clk
  input  logic        lane_rst_n,       // raw lane reset pin
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [49:0] write_word,
  output logic        read_valid,
  output logic [49:0] read_word,
  output logic        lane_run,         // lane reset released, in step with core_clk
  output logic        write_stalled,    // writes stopped or fell short
  output logic        overflow          // one core cycle per overflow report
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] binary;
    binary[3] = value[3];
    for (int position = 2; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ value[position];
    end
    return binary;
  endfunction

  // RESETS
  // The lane side takes the core reset alone, from the capture. The lane
  // reset reaches the core side only, through a plain two-flop synchronizer,
  // and acts there as a synchronous flush, so that nothing changes with it
  // between clock edges. Scan takes the raw pin directly.
  logic lane_reset_synced;

  sync_bit u_lane_reset_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_rst_n),
    .q     (lane_reset_synced)
  );

  sg13g2_mux2_2 u_lane_reset_bypass (
    .A0 (lane_reset_synced),
    .A1 (lane_rst_n),
    .S  (test_mode),
    .X  (lane_run)
  );

  // POINTER SYNCHRONIZERS
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;
  logic [3:0] read_gray_lane;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit u_write_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );

    sync_bit u_read_sync (
      .clk   (lane_clk),
      .rst_n (lane_reset_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_lane[bit_index])
    );
  end

  // WRITE SIDE
  logic [7:0][49:0] entries;
  logic             full;
  logic [3:0]       write_pointer_next;

  assign full = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (!full) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // Entries, one gate each
  // The entries have no reset, because the read side reads only written ones.
  logic [7:0] entries_clk;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    clock_gate u_entries_gate (
      .clk         (lane_clk),
      .enable      (!full && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entries_clk[entry])
    );

    always_ff @(posedge entries_clk[entry]) begin
      entries[entry] <= write_word;
    end
  end

  // OVERFLOW REPORT
  // A dropped word raises a request that stays up until the core side has
  // seen it, so a burst of drops gives one report.
  logic overflow_request;
  logic overflow_request_core;
  logic overflow_request_seen;
  logic overflow_acknowledge;

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      overflow_request <= 1'b0;
    end else if (overflow_request) begin
      overflow_request <= !overflow_acknowledge;
    end else begin
      overflow_request <= full && !overflow_acknowledge;
    end
  end

  sync_bit u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_request),
    .q     (overflow_request_core)
  );

  sync_bit u_acknowledge_sync (
    .clk   (lane_clk),
    .rst_n (lane_reset_n),
    .d     (overflow_request_core),
    .q     (overflow_acknowledge)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_request_seen <= 1'b0;
      overflow              <= 1'b0;
    end else begin
      overflow_request_seen <= overflow_request_core;
      overflow              <= overflow_request_core && !overflow_request_seen;
    end
  end

  // WRITE CHECK
  // The lane writes on every edge of its clock, 15 words in 16 core cycles, so
  // a write pointer that stays still for three core cycles means that the
  // lane clock has stopped. Running, it stays still for one cycle at most, and
  // two when a synchronizer resolves late. Short stops that keep the frame bits
  // in order (two words lost, then one and one) escape that count, but they
  // take four words out of 16 cycles, so 12 writes or fewer in the last 16
  // cycles count as a stop too.
  logic [3:0]  write_gray_seen;
  logic [1:0]  still_cycles;
  logic        write_moved;
  logic [15:0] write_history;
  logic [4:0]  window_writes;

  assign write_moved = write_gray_core != write_gray_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen <= '0;
      still_cycles    <= '0;
      write_history   <= '0;
      window_writes   <= '0;
    end else begin
      write_gray_seen <= write_gray_core;
      write_history   <= {write_history[14:0], write_moved};
      window_writes   <= window_writes + {4'd0, write_moved} - {4'd0, write_history[15]};
      if (write_moved) begin
        still_cycles <= '0;
      end else if (still_cycles != 2'd3) begin
        still_cycles <= still_cycles + 2'd1;
      end
    end
  end

  assign write_stalled = still_cycles == 2'd3 || window_writes <= 5'd12;

  // READ SIDE
  // The entry under the read pointer was written at least two core cycles
  // before its pointer arrived, so it is stable when read here. The framer
  // takes every word, so the FIFO is read whenever it is not empty. During a
  // lane reset the read pointer follows the write pointer and nothing is
  // read, so the writer never sees the FIFO full.
  logic       empty;
  logic [3:0] read_pointer_next;

  assign empty = read_gray == write_gray_core;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
      read_word    <= '0;
    end else if (!lane_run) begin
      read_pointer <= from_gray(write_gray_core);
      read_gray    <= write_gray_core;
      read_valid   <= 1'b0;
    end else if (!empty) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      read_valid   <= 1'b1;
      read_word    <= entries[read_pointer[2:0]];
    end else begin
      read_valid <= 1'b0;
    end
  end

endmodule
