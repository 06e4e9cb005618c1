// Record FIFO in a single-port SRAM, feeding the record stream pins.
module record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        checks_on,
  input  logic        readback_valid,
  input  logic [63:0] readback_record,
  output logic        readback_taken,
  input  logic        event_valid,
  input  logic [63:0] event_record,
  output logic        event_ready,
  input  logic        s1_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] s1_record,
  // verilator lint_on UNUSEDSIGNAL
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic [31:0] record_drops
);

  localparam int S1_DEPTH = 2;

  // S1 HOLDING QUEUE
  // S1 records can come every cycle and have the lowest priority, so a few wait here. Only bits 60:18
  // can be nonzero, and only those are kept.
  logic [S1_DEPTH-1:0] s1_held;
  // verilator lint_off MULTIDRIVEN
  logic [42:0]         s1_queue [S1_DEPTH];  // a gated clock for each slot
  // verilator lint_on MULTIDRIVEN
  logic                s1_leave;
  logic                s1_lost;

  // EVENT HOLDING REGISTER
  logic        event_held;
  logic [63:0] event_hold;
  logic        event_leave;

  assign event_ready = ~event_held;

  // OVERFLOW RECORD
  logic        overflow_pending;
  logic [31:0] overflow_count;

  // RAM POINTERS
  logic [8:0]  stored;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        space;

  assign space = (stored != 9'd256);

  // WRITE ARBITRATION
  logic        take_readback;
  logic        take_overflow;
  logic        take_event;
  logic        take_s1;
  logic        write_now;
  logic [63:0] write_record;
  logic        drop_event;
  logic        drop_s1;

  always_comb begin
    take_readback = readback_valid & space;
    take_overflow = ~readback_valid & overflow_pending & space;
    take_event    = ~readback_valid & ~overflow_pending & event_held & space;
    take_s1       = ~readback_valid & ~overflow_pending & ~event_held & s1_held[0] & space;
    write_now     = take_readback | take_overflow | take_event | take_s1;
    drop_event    = event_held & ~space;
    drop_s1       = s1_held[0] & ~space;

    if (take_readback) begin
      write_record = readback_record;
    end else if (take_overflow) begin
      write_record = {3'b011, 29'd0, overflow_count};
    end else if (take_event) begin
      write_record = event_hold;
    end else begin
      write_record = {3'b000, s1_queue[0], 18'd0};
    end
  end

  assign readback_taken = take_readback;
  assign event_leave    = take_event | drop_event;
  assign s1_leave       = take_s1 | drop_s1;

  // READ ISSUE
  // A read is issued only when its data has a place in the macro register or the output buffer.
  logic       ram_data_valid;
  logic       request_read;
  logic       macro_read;
  logic [2:0] in_flight;
  logic       out_pop;
  logic       read_now;

  assign read_now = ~write_now & (stored != 9'd0) & ((in_flight - {2'd0, out_pop}) < 3'd3);

  // S1 QUEUE UPDATE
  logic [S1_DEPTH-1:0] s1_held_next;
  logic [42:0]         s1_queue_next [S1_DEPTH];
  logic [S1_DEPTH-1:0] s1_queue_load;

  always_comb begin
    logic [S1_DEPTH:0] at_tail;
    for (int i = 0; i < S1_DEPTH - 1; i++) begin
      s1_held_next[i]  = s1_leave ? s1_held[i+1] : s1_held[i];
      s1_queue_next[i] = s1_leave ? s1_queue[i+1] : s1_queue[i];
      s1_queue_load[i] = s1_leave;
    end
    s1_held_next[S1_DEPTH-1]  = s1_leave ? 1'b0 : s1_held[S1_DEPTH-1];
    s1_queue_next[S1_DEPTH-1] = s1_queue[S1_DEPTH-1];
    s1_queue_load[S1_DEPTH-1] = 1'b0;
    at_tail[0] = ~s1_held_next[0];
    for (int i = 1; i < S1_DEPTH; i++) begin
      at_tail[i] = s1_held_next[i-1] & ~s1_held_next[i];
    end
    at_tail[S1_DEPTH] = s1_held_next[S1_DEPTH-1];
    for (int i = 0; i < S1_DEPTH; i++) begin
      if (s1_valid && at_tail[i]) begin
        s1_held_next[i]  = 1'b1;
        s1_queue_next[i] = s1_record[60:18];
        s1_queue_load[i] = 1'b1;
      end
    end
    s1_lost = s1_valid & at_tail[S1_DEPTH];
  end

  logic [S1_DEPTH-1:0] s1_queue_clk;

  for (genvar i = 0; i < S1_DEPTH; i++) begin : g_s1_queue
    clock_gate u_s1_queue_gate (
      .clk         (clk),
      .enable      (!rst_n || (s1_queue_load[i])),
      .test_enable (scan_en),
      .gated_clk   (s1_queue_clk[i])
    );

    always_ff @(posedge s1_queue_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        s1_queue[i] <= '0;
      end else begin
        s1_queue[i] <= s1_queue_next[i];
      end
    end
  end

  // EVENT HOLD
  logic event_hold_clk;

  clock_gate u_event_hold_gate (
    .clk         (clk),
    .enable      (!rst_n || (event_valid && !event_held)),
    .test_enable (scan_en),
    .gated_clk   (event_hold_clk)
  );

  always_ff @(posedge event_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hold <= '0;
    end else begin
      event_hold <= event_record;
    end
  end

  // DROP COUNTS
  logic [1:0]  drops_now;
  logic [31:0] overflow_base;

  assign drops_now     = 2'(drop_event) + 2'(drop_s1) + 2'(s1_lost);
  assign overflow_base = take_overflow ? 32'd0 : overflow_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_held          <= '0;
      event_held       <= 1'b0;
      overflow_pending <= 1'b0;
      overflow_count   <= '0;
      record_drops     <= '0;
    end else begin
      s1_held <= s1_held_next;

      if (event_valid && !event_held) begin
        event_held <= 1'b1;
      end else if (event_leave) begin
        event_held <= 1'b0;
      end

      overflow_pending <= (overflow_pending & ~take_overflow) | (drops_now != 2'd0);
      if (overflow_base > 32'hFFFF_FFFF - 32'(drops_now)) begin
        overflow_count <= 32'hFFFF_FFFF;
      end else begin
        overflow_count <= overflow_base + 32'(drops_now);
      end
      if (record_drops > 32'hFFFF_FFFF - 32'(drops_now)) begin
        record_drops <= 32'hFFFF_FFFF;
      end else begin
        record_drops <= record_drops + 32'(drops_now);
      end
    end
  end

  // RAM REQUEST
  // The request is registered in front of the macro and its read data is registered behind it, because
  // the macro's clock to output takes most of the cycle.
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [63:0] ram_data;

  logic stored_clk;
  logic write_pointer_clk;
  logic read_pointer_clk;
  logic ram_write_data_clk;

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_now | read_now)),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_now)),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || (read_now)),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  // The macro takes the write data only in a write cycle.
  clock_gate u_ram_write_data_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_now)),
    .test_enable (scan_en),
    .gated_clk   (ram_write_data_clk)
  );

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (write_now) begin
      stored <= stored + 9'd1;
    end else begin
      stored <= stored - 9'd1;
    end
  end

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge ram_write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_data <= '0;
    end else begin
      ram_write_data <= write_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      ram_address  <= '0;
      request_read <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      ram_enable   <= write_now | read_now;
      ram_write    <= write_now;
      ram_address  <= write_now ? write_pointer : read_pointer;
      request_read <= read_now;
      macro_read   <= request_read;
    end
  end

  sram_1p_256x64 u_record_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // OUTPUT BUFFER
  // Two entries behind the macro register, bypassed when empty. The macro register keeps its record
  // while both entries are full and the pins stall.
  logic [1:0]  buffer_held;
  // verilator lint_off MULTIDRIVEN
  logic [63:0] buffer [2];  // a gated clock for each entry
  // verilator lint_on MULTIDRIVEN
  logic        out_valid;
  logic [63:0] out_record;
  logic        skid_valid;
  logic [63:0] skid_data;

  assign out_valid  = buffer_held[0] | ram_data_valid;
  assign out_record = buffer_held[0] ? buffer[0] : ram_data;
  assign out_pop    = out_valid & ~skid_valid;

  logic       ram_data_clk;
  logic [1:0] buffer_load;
  logic [1:0] buffer_clk;

  assign buffer_load[0] = out_pop | (ram_data_valid & ~buffer_held[0]);
  assign buffer_load[1] = out_pop | (ram_data_valid & buffer_held[0] & ~buffer_held[1]);

  clock_gate u_ram_data_gate (
    .clk         (clk),
    .enable      (!rst_n || (macro_read)),
    .test_enable (scan_en),
    .gated_clk   (ram_data_clk)
  );

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (!rst_n || (buffer_load[i])),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_data_valid <= 1'b0;
      buffer_held    <= '0;
      in_flight      <= '0;
    end else begin
      in_flight <= in_flight + 3'(read_now) - 3'(out_pop);

      if (out_pop) begin
        buffer_held[0] <= buffer_held[1] | (buffer_held[0] & ram_data_valid);
        buffer_held[1] <= buffer_held[1] & ram_data_valid;
        ram_data_valid <= macro_read;
      end else begin
        buffer_held[0] <= buffer_held[0] | ram_data_valid;
        buffer_held[1] <= buffer_held[1] | (buffer_held[0] & ram_data_valid);
        ram_data_valid <= macro_read | (ram_data_valid & buffer_held[1]);
      end
    end
  end

  always_ff @(posedge ram_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_data <= '0;
    end else begin
      ram_data <= ram_read_data;
    end
  end

  always_ff @(posedge buffer_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      buffer[0] <= '0;
    end else begin
      buffer[0] <= (out_pop && buffer_held[1]) ? buffer[1] : ram_data;
    end
  end

  always_ff @(posedge buffer_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      buffer[1] <= '0;
    end else begin
      buffer[1] <= ram_data;
    end
  end

  // PIN REGISTERS
  // rec_ready reaches only the output register and its skid register, both next to the pins.
  logic load_pins;

  assign load_pins = ~rec_valid | rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid  <= 1'b0;
      rec_data   <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      if (load_pins) begin
        rec_valid  <= skid_valid | out_pop;
        rec_data   <= skid_valid ? skid_data : out_record;
        skid_valid <= 1'b0;
      end else if (out_pop) begin
        skid_valid <= 1'b1;
        skid_data  <= out_record;
      end
    end
  end

  // CHECKS
  buffer_overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    macro_read && ram_data_valid && !out_pop |-> !buffer_held[1]);

  in_flight_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    in_flight <= 3'd3);

  readback_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    readback_valid && !take_readback |-> !write_now);

endmodule
